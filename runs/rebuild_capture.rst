==========================================
Release 1.2 rebuilt, and capture timing
==========================================

Rebuild on a new machine (run R-15debbf)
========================================

The build folder of run R-1c64f7d was lost with its machine. A clean
checkout of commit ``15debbf`` (the release 1.2 commit ``1c64f7d`` with
documents changed only) was taken on a new machine of the same kind (15
cores, 48 GB) through ``make signoff`` (5,713 s) and then ``make handoff``
(336 s), each in one invocation, into an empty build folder.

* SIGNOFF PASS for the tile (28 passed), release 1.1's top (30 passed) and
  ``tuberose_scr-eco`` with ``--release`` (31 passed); the sign-off's
  record check compares its figures with runs/signoff.csv, which was not
  changed, and passed in all three.
* Every own check passed on both tops, and ``make handoff`` wrote both
  releases' views, release 1.2's in ``build/handoff/tuberose_scr-1.2``.
* The figures read from the reports equal run R-1c64f7d's: top slack
  +16.6 / +13.0 ps (release 1.1) and +16.5 / +13.0 ps (release 1.2), flat
  +13.5 / +9.4 ps and +13.4 / +9.4 ps, the change's 143 cells added, 18
  removed, 0 resized, 0 moved and 874 nets rerouted, sign-off power
  159.48 mW, and the own write power 122.104 mW (standard cells
  108.077 mW) with ratios 2.9% and 11.7%.

The flow therefore rebuilds the released databases from the committed
files on a new machine at its fixed thread counts.

Capture timing (make capture-timing)
====================================

Until now only function and scan shift were timed, the two modes of the
specification. Between shifts the tester captures with ``scan_en`` low and
``test_mode`` high, and ``test_mode`` makes ``rst_n`` reach the core
registers directly through the reset bypass. The own check
``capture-timing`` times that case flat (both netlists and their
parasitics, slow corner for setup, fast for hold) with the constraints of
capture: the shift clocks of 10 ns, ``rst_n`` free with the test ports'
budget (0.4 of a period late, 0 early, from the mean clock arrival), and
the other ports as in shift. It was run on run R-15debbf's build with the
scripts of commit ``21a2cbf`` (``make capture-timing`` and
``make eco-check-capture-timing``).

======================  =================  =================
Check                   Release 1.1 top    Release 1.2 top
======================  =================  =================
capture setup (SS)      +791.5 ps          +791.6 ps
capture hold (FF)       -57.5 ps, 1 end    -57.6 ps, 1 end
rst_n setup (SS)        +5,307.9 ps        +5,307.8 ps
next worst rst_n hold   +1.0 ps            +0.9 ps
======================  =================  =================

The one failing endpoint is the first stage of the core reset
synchronizer (``u_reset_ctrl.u_sync.meta``)::

   0.0    0.0   clock clk (rise edge)
 245.3  245.3   clock network delay (propagated)
   0.0  245.3 v input external delay
   8.4  253.7 v rst_n (in)
  16.5  270.2 v input4873/Y (BUFx2_ASAP7_75t_SL)
   0.2  270.4 v u_reset_ctrl.u_sync.meta$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
 311.8  311.8   clock network delay (propagated)
  10.0  321.8   clock uncertainty
   6.1  327.9   library hold time
        -57.5   slack (VIOLATED)

Cause: the pin's input buffer drives the first stage directly, and the
stage's clock arrives 66.5 ps after the mean arrival that the port budget
counts from. In function the pin is asynchronous and has no hold check,
and in shift it is held high, so no step of the flow repaired this path.
The next worst endpoints, the chunk counters behind the bypass, hold by
0.9 to 1.5 ps. Setup has over 5 ns to spare.

Effect: if ``rst_n`` changes at the block's pin within about 58 ps after
a capture edge, the first synchronizer stage may capture the new value,
and the unload then differs from the patterns. The core reset itself comes
through the bypass and meets hold. Until the block changes, the patterns
must change ``rst_n`` away from the capture edge (with the other inputs at
the start of the tester cycle) or mask that one flop.

Not done: the fix, a delay cell of about 70 ps at the fast corner on the
first stage's input, is a change of the routed top. Release 1.1 is handed
over and release 1.2's layout was signed off in run R-1c64f7d, so the fix
waits for the next change of the top, which would add ``capture-timing``
to ``make signoff``. The check stays out of ``make signoff`` until then
and stands as a listed miss.

The capture constraints also time the flops' scan inputs, since the
kit's Liberty gives those checks regardless of ``scan_en``; they hold by
16.4 ps and more.
