=======
Closure
=======

Four of the project's own targets missed at commit ``8d11499``, although
both levels passed a whole sign-off run. Each was traced to its cause
before anything changed, and each change below was judged on a rebuild of
the top to GDS (the flow takes about three minutes at eight threads) with
the own checks that measure it. All runs are on the routed top unless a
step is named. The figures of the final design are in the records Tile
sign-off, Top sign-off and the run table.

Flat timing of ``rst_n``
========================

The bound on ``rst_n`` is one core period from the port, counted from the
mean clock arrival at the registers. In one graph with the tiles that mean
is about 20 ps later than in the top's own run, which leaves about 100 ps
for the wire. The placer had drawn the synchronizer and its test bypass
60 um into the band towards the reset pipeline, and the pin's wire took
four repeaters:

.. code-block:: text

   400.0  909.7 ^ input external delay
    31.1  923.6 ^ rebuffer1304/Y (BUFx3_ASAP7_75t_SL)
     9.9  933.5 v rebuffer48371/Y (INVx8_ASAP7_75t_SL)
    15.1  948.6 ^ rebuffer48372/Y (INVx8_ASAP7_75t_SL)
    22.6  971.2 ^ rebuffer6201/Y (BUFx3_ASAP7_75t_SL)
          -5.7   slack (VIOLATED)

The synchronizer's two stages and both bypass multiplexers now stand in a
fence at the band's edge above the center channel, where ``rst_n`` enters
(``flow/tuberose_scr/fences.tcl``). Repair then put a second buffer beside
the port buffer (29 ps), so the port buffer's net is kept from repair
(``cts_setup.tcl``). The path is the port buffer alone.

=========================  ========  =========
Flat timing, ``rst_n``     Before    After
=========================  ========  =========
Fence only                 -5.7 ps   -3.4 ps
Fence and net kept         -5.7 ps   +23.5 ps
=========================  ========  =========

Top port registers
==================

The own check wants every stream port register within 30 ps of the mean
arrival of the top's registers. At ``dda8745`` six input data registers
were 45.3 ps late. Their clock gate had been moved to the median of its
registers inside the write input fence, and the detailed placer then
legalized it outside the fence, 40 um from its branch buffer. The ``ICGx1``
drove that wire with 117 ps of slew. Three changes followed, each on a new
cause:

#. Clock gates whose registers all stand in one fence join it before the
   tree is built, and tree buffers whose loads all stand in one fence join
   it after (``cts_setup.tcl``, ``cts.tcl``). Gates with more than 40 ps
   of slew on their branch at the placement's wire estimate are sized up
   to ``ICGx2`` or ``ICGx3``.
#. A buffer was put ahead of the clock pins of early stream registers after
   the tree, on the placement's estimate. Its mean arrival (357 ps) was far
   from the routed one (425 ps), and after the next rebuild the read input
   registers were 37.2 ps late: a gate estimated at 23 ps of slew routed
   at 68 ps.
#. The sizing and the delay of early registers are repeated in the ECO
   stage on the extracted wires (``flow/tuberose_scr/eco_clock.tcl``), and
   the delay after the tree was removed.

====================  =========  =========  =========  ==========  =========
Run                   Port regs  Skew       Insertion  Tile ins.   Verdict
====================  =========  =========  =========  ==========  =========
``dda8745``           45.3 ps    95.9 ps    501.4 ps   246.6 ps    fail
Change 1              29.0 ps    78.7 ps    512.0 ps   246.7 ps    pass
Change 1, rebuilt     33.8 ps    98.2 ps    n/r        246.5 ps    fail
Change 2              26.3 ps    98.8 ps    508.1 ps   246.5 ps    pass
Change 2, rebuilt     37.2 ps    78.6 ps    n/r        246.4 ps    fail
Change 3 (82cc30c)    26.2 ps    76.6 ps    510.8 ps   246.4 ps    pass
====================  =========  =========  =========  ==========  =========

The rebuilt rows come from the same scripts after an upstream change (the
tile's views, then the top's synthesis), which moved every gate and buffer.
Only the third change works from the routed wires, and it is what the
final design uses. All four figures come from one routed database in each
row (own check ``clock-skew`` at SS).

Band zones
==========

The analysis of the routed top at ``dda8745`` is in the record Top zone
usage. It found two layout causes: repair split each of the hub's
broadcasts to the tiles into an upper and a lower branch beside the hub
register, and split the neighbor-state write data into a branch for every
macro, so a bit crossed a macro zone up to three times. A planned repeater
now takes each broadcast bit to each tile column and each write data bit
to each side of the hub, and the planned buffers and their nets are kept
from repair (``flow/tuberose_scr/broadcast.tcl``). The macros were also
turned to face the hub, for the next item.

==========================  ===========  ============  ============  =========
Run                         State west   State east    Chunk         Verdict
==========================  ===========  ============  ============  =========
``dda8745``                 85.8%        72.0%         78.1%         fail
Macros facing the hub       88.5%        77.3%         72.2%         fail
Tile column repeaters       72.3%        72.5%         67.5%         fail
Write data side repeaters   66.9%        68.5%         69.9%         pass
==========================  ===========  ============  ============  =========

Held to the end, the planned nets were kept from slew repair too, and
the first whole sign-off run of this design (commit ``1c1545d``) failed its
electrical check on 168 tile input pins (``u_tile_3/in_nbr[93]`` at
0.628 ns against 0.319 ns at SS). The nets are now held through placement
only and released before the clock tree (``cts_setup.tcl``), so that the
later repairs mend their slew. The placed top, and with it the route
check, is unchanged by that, and the routed top has no slew, capacitance
or fanout violation (commit ``0f6d155``).

The route check counts every horizontal guide box across a cut, the
one-gcell boxes of via stacks at pins too, which the analysis puts at 12 to
16 points of each zone. The check was left as it is. The chunk zone passes
with 0.1 points to spare, and a rebuild from a changed synthesis of the top
read 70.2% in the east zone, so the margin is small.

Macro orientation
=================

The neighbor-state macros stood back to back in pairs, pins outward, and
the outer macro of each pair faced away from the hub where the cells on its
pins are placed (macros 0, 2 and 7). Every neighbor-state macro now faces
the hub with its own pin channel, in the same zones of the same outline
(``outline.tcl``). The floorplan check of the placed top passes all nine
items, macro facing included.

Mutant 14 of the top
====================

Mutant 14 holds the tile clock gates open. A testbench check was written
that counts the rising edges of each gated tile clock and fails on one
outside the windows in which the specification's tile clock gate rule
opens the gate. It reached the clocks by binding a probe into the tile and
the clock gate cell, and it killed the mutant (top 29 of 30 mutants, 20 of
20 in control logic, every run passing on the unmutated design). The
sign-off's design check then failed on it (``bench/inside``: the bench may
not reach inside the design), so the check was taken out again (commit
``28ce20c``). The tile clocks reach no port, so no check at the ports can
see the mutant, and it stays among the survivors argued in the README.

An assertion in the RTL was then tried (commit ``659c18e``): the chunk
control asserts that the tile clock enable is low once no chunk is in the
tiles and the core reset has been high for four cycles, the three stages
of the reset pipeline and one more, as the specification's tile clock
gate rule says. Every bench run passes with it, and with the mutant
applied by hand to the RTL (the hold term tied to 1) the runs fail on it.
The synthesized top netlist is the same as before, byte for byte. The
sign-off's mutant runs, however, simulate the RTL as Yosys reads it,
without assertions (its mutated netlist holds none), and its run of the
mutants check on that commit still lists mutant 14 as a survivor (top 28
of 30, 20 of 20 in control logic). The assertion stays as a check of the
rule in every bench run; the mutant stays a listed survivor.

What was not done
=================

The second cause of the zone usage in the analysis, the hub's selection of
the neighbor-state word from all eight macros, needs an RTL change and was
not made. No run tried other seeds or settings of the stock flow.
