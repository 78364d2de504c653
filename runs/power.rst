=====
Power
=====

The full write of the block takes 126.0 mW at the typical corner: 30.8 mW
in the top's own cells, 10.15 mW in each of the eight tiles and 14.0 mW in
the twelve memories by the specification's rule. Idle takes 3.4% of that and
the full-rate read 11.1%. The figures come from one timing graph of both
routed levels, the routed layouts that the whole sign-off runs of commit
8d11499 judged (records Tile sign-off and Top sign-off), with the scripts
of commit b27d0f8 (``make power-reports power-ratios CHECK_TOP_STAGE=6_final
SIM_STAGE=routed``).

Method
======

* One timing graph holds the top's routed netlist with the tile's routed
  netlist under each of the eight tile instances, at the typical corner
  (TT Liberty, 0.70 V, 25 C) with propagated clocks.
* Each level takes the parasitics that the sign-off extracted from its
  final layout (``build/signoff/LEVEL/parasitics/TT.spef``), the top's on
  the top and the tile's under every copy.
* Activity comes from the simulation of the same two routed netlists in
  four states over each workload's window, one VCD of every cell pin. All
  pins take their activity from it, except 1,609 clock pins of the top's
  tree (clock gates, leaf buffers and some flops), which take the clock's.
  Gated tile clocks carry the activity of their gates.
* The memories' Liberty power is dropped. Each memory takes the
  specification's 3 mW when accessed and 0.1 mW when disabled (1.5 mW for
  the two-port hold memory), weighted by the share of the window in which
  its enable is high.
* The tile's figures are the mean of its eight copies in the top, which lie
  within 0.004 mW of each other.

The ratio check (``make power-ratios``) and the reports
(``make power-reports``, text files in ``build/power/``) read the same three
reports, so the full write that the ratios divide by is the 126.0 mW above.

Figures
=======

========  ================  ========  ========  ===============  ========
Workload  Window (ns)       Top (mW)  Of write  Tile, mean (mW)  Of write
========  ================  ========  ========  ===============  ========
Idle      424.5 to 2424.5   4.264     3.4%      0.005            0.1%
Read      3055.5 to 5614.5  13.930    11.1%     0.008            0.1%
Write     1439.5 to 4510.5  126.047   100.0%    10.147           100.0%
========  ================  ========  ========  ===============  ========

The windows are those that the bench reports for ``+test=idle``,
``+test=read`` and ``+test=workload``. The tiles are stopped by their clock
gates in idle and read, so only their leakage remains.

==========================  ======  ======  =======
Top, by group (mW)          Idle    Read    Write
==========================  ======  ======  =======
Sequential                  0.290   2.786   40.841
Combinational               0.096   6.045   43.745
Clock                       2.778   3.999   27.435
Memories by the rule        1.100   1.100   14.026
Total                       4.264   13.930  126.047
==========================  ======  ======  =======

The groups count the tiles' cells with the top's. In the write the tiles
take 81.175 mW (sequential 4.451, combinational 2.876 and clock 2.820 mW in
each) and the top's own cells 30.845 mW. The memories are disabled during
the read, so each single-port memory takes 0.1 mW and the hold memory none.
All memory figures rest on the typical-only SRAM views and are estimates.

The check on these reports:

.. code-block:: text

   full write: 126.047 mW, standard cells 112.021 mW and memories 14.026 mW by the rule
   PASS idle standard-cell power: 2.8% of the write's, at most 15%
   PASS read power: 11.1% of the write's, at most 25%
   POWER RATIOS PASS

Given the report of the write from before this change, which
has no level groups, the check stops with ``no parasitics, part record``
and fails. With one tile's groups taken out of the write report, it fails
with ``the parts give 36.3896 mW of Sequential, the report 40.8412``.

Cause of the disagreement
=========================

The sign-off's power of the full write was 163.4 mW and the own check's
128.2 mW. Both are near the settled 126.0 mW once two causes are removed.

The sign-off adds each ``[power.macro_mw]`` figure to the memory's Liberty
power rather than putting it in place of it (``signoff help layout``,
section power). Its table of instances carries the kit's figure for every
memory (2.89 to 2.90 mW for a chunk buffer, 2.83 to 2.86 mW for a neighbor-state
memory and 5.59 mW for the hold memory, 37.04 mW in all), and 14.20 mW of
the rule comes on top. The kit's views charge clock energy on every edge
whatever the enable, which is why the specification replaces them.

The own check used the router's parasitics (``6_final.spef``), which carry
225.5 pF of wire capacitance at the top against the sign-off's 210.1 pF,
and 12.14 pF in the tile against 10.81 pF. With the same activity, this
alone raised the top's cells by 1.003 mW and each tile by 0.139 mW.

The other differences are small. The sign-off simulates in two states, with
the tiles as RTL, while the own graph takes the four-state simulation of
both netlists. In the top, 543 pins stay unknown in four states and toggle
in two, and 3,043 pins toggle only in the netlist, 88% of them on the
buffers after the tiles' ``scan_out``, which the tile's RTL ties to
``scan_in``. Both graphs count the clock trees of both levels, use the same
typical Liberty and the same routed netlists, and take the gated tile
clock from the simulation (2.0 transitions a nanosecond in the write).

Each step below changes one input of the write. The steps of the cells were
measured in the own graph, the others follow from the memories' figures.

=============================================================  =======  =======
Step                                                           mW       Total
=============================================================  =======  =======
Sign-off, ``power_mw``                                                  163.399
Kit Liberty power of the memories, counted by the sign-off     -37.045  126.354
Memory rule at the simulated rather than the planned rates     -0.173   126.181
Top cells, four-state against two-state activity               -0.045   126.136
Top cells, own graph against the sign-off's, same activity     -0.015   126.121
Tiles, each copy in place against the own run of ``u_tile_0``  -0.075   126.046
Settled (sign-off parasitics, own activity)                             126.047
Router's parasitics in place of the sign-off's                 +2.113   128.159
Own check before this change                                            128.2
=============================================================  =======  =======

The tile step splits into the copy in place against the tile's own run
(-0.032 mW over eight copies), the activity (-0.048) and the spread of the
copies (+0.007).

Static IR drop at 1.25 times the write
======================================

The sign-off's ``ir`` check ran at the power of its own power check: 163.4
mW at the top, with each tile at 10.156 mW and each memory at its Liberty
figure plus the rule, and 10.156 mW in the tile. It was not run again.
Static drop is linear in the current, so the drop at 1.25 times the settled
power (157.6 mW at the top, 12.68 mW in a tile) was scaled from it in two
ways.

* Proportional: each rail's worst drop times 1.25 times the settled power
  over the power of the sign-off's run (0.964 at the top, 1.249 in the
  tile). This holds only for the same spread of current, and the settled
  power has less of it in the memories.
* Bound: each rail's worst drop times 1.25. At 1.25 times the settled
  power every tile and every memory draws no more than 1.25 times its
  current in the sign-off's run, and the top's own cells that draw more
  add up to 0.32 mW (0.05 mW inside a tile), mostly the buffers after the
  tiles' ``scan_out``.

==============  =============  =============  ===========  ===========
Level, rail     Sign-off run   Proportional   Bound        Budget at
                                                           1.25 times
==============  =============  =============  ===========  ===========
Top, VDD        1.521%         1.467%         1.901%       2.25%
Top, VSS        1.418%         1.367%         1.772%       2.25%
Tile, VDD       0.158%         0.197%         0.197%       0.75%
Tile, VSS       0.180%         0.225%         0.225%       0.75%
Sum, VDD                       1.664%         2.098%       3%
Sum, VSS                       1.592%         1.997%       3%
==============  =============  =============  ===========  ===========

The budget is the specification's 1.8% for the top and 0.6% for the tile at
the workload's own power, that is 3% shared at 1.25 times it. The drops are
on the 0.70 V supply (10.65 mV and 9.93 mV at the top, 1.10 mV and 1.26 mV
in the tile in the sign-off's run).

Not run or not checked
======================

* The activity was not simulated again. The VCDs are those of the build
  of the main checkout, whose netlists are byte for byte the routed ones
  under the graph (the check compares their hashes).
* In the copy of the build where these runs were made, the bench runs that
  set the windows were missing, so make was told to take the activity files
  as they stand (``-o`` for each VCD, window and net SAIF).
* The sign-off's ``ir`` was not run at the settled power, so the IR figures
  are scaled, and its ``power`` keeps reporting 163.4 mW because of the way
  it counts ``[power.macro_mw]``.
* Which of the two extractions is nearer the silicon was not studied. The
  settled figure follows the sign-off's because its timing uses the same.
* 4,383 drivers have no parasitics in the graph. They drive nothing: 3,488
  in the tiles and 866 in the top are the ``CON`` outputs of adder cells,
  and the other 29 are the unread input ports that the sign-off
  configuration lists.
