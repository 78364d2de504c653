=============
Design review
=============

Before design work began, the architecture plan was given, with the
requirements, to reviewers who had no part in it. Concrete cases were worked
through the plan by reading: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the hazards of the design itself. The budgets were recomputed, and only
faults shown by a failing case were kept (R1 to R12). The cases S1 to S5
came from a later reading of the plan. Nothing was simulated or laid out in
either. The findings T1 to T4 came from the records and reports of release
1.0. The findings K1 to K6 came from a reading of the plan's section on the
seed override and of the job of release 1.2, with release 1.1's
specification, RTL, Makefile and flow, before the change was made. The
findings M1 to M4 came from a reading of the plan's section on release 1.3
(capture timing and spare cells) before that change was made, and the
findings N1 to N5 from a reading of its section on release 1.4 (read
framing status as a metal-only change) before that change was made. The fixes
are in the specification (Tuberose-SCR specification) and the interface
description (Tuberose-SCR interface).

Testbench runs are named in code font (``+test=NAME``). Synthesis,
floorplan and global route results are recorded in ``runs/``. The status
column gives the state at release 1.1, from the clean build of commit
518684c by ``make signoff`` (record Release 1.1 sign-off), and for K1 to K6
at release 1.2, from the clean build of commit 1c64f7d (record Release 1.2
change), and for M1 to M4 at release 1.3, from the clean build of commit
c19f961 (record Release 1.3), and for N1 to N5 at release 1.4, from the
clean build of commit bda7bc5 (record Release 1.4): covered where every
named test or run has passed, partly where a named check passes only in
part, and open where a run has shown the case still failing.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The tile clock gate was open only while a tile had a chunk in flight.
       The in-flight flag cleared at the first reset edge, so the tiles had
       no clock for the rest of the reset and their synchronously reset
       flops stayed unknown. A stale valid bit then came out as a cost strobe
       5 to 8 cycles into the next chunk. In scan shift no chunk is in
       flight, so the tile chains could not shift.
     - serious
     - The gate is also open while the synchronized core reset or any stage
       of the reset pipeline is asserted, and ``scan_en`` is its test
       enable. The minimum ``rst_n`` length of 8 cycles covers the
       synchronizer, the reset pipeline and the tile clear.
     - Four-state reset simulation from all X at the minimum reset length.
       The runs ``+test=resets`` and ``+test=reset_sweep``, with a reset at each beat of a chunk and no stray
       cost strobe. Scan shift simulation through every tile chain.
     - covered: the reset runs pass, the four-state reset simulation passes on the synthesized and the
       routed netlists, and all 24 chains of the routed top shift (own checks of the routed top)
   * - R2
     - With the chunk buffer chosen by chunk index modulo 3, chunks 30, 31
       and the next 0 use buffers 0, 1 and 0, because 32 is not a multiple
       of 3. The new chunk 0 writes buffer 0 from cycle T+67 while the
       write-back of chunk 30 reads it until T+79.
     - serious
     - The buffer is the chunk's sequence number modulo 3.
     - ``workload`` across two wordline boundaries with the memory wrapper
       assertions. The netlist SRAM enable check.
     - covered: ``+test=workload`` passes with the wrapper assertions, and in all twelve bench runs on the
       synthesized and the routed netlists each macro's enable is asserted only on cycles that read or
       write it
   * - R3
     - Chunk 11 after chunk 3 read neighbor-state macro 3 for 47 cycles
       while the write-back of chunk 3 wrote it. Chunk 5 after chunk 3 used
       the same hold-memory half (both odd) and overwrote H(n-1) of chunk 3
       before its write-back read it.
     - serious
     - The hold-memory half follows the sequence number. A head beat waits
       while an earlier chunk on its neighbor-state macro has not finished
       its write-back.
     - The run ``+test=order``, with chunks 3 then 11, 3 then 3 and 3 then 5 against
       the reference model and the wrapper assertions on.
     - covered
   * - R4
     - Seeds formed at the top one candidate a cycle were overwritten by
       those of chunk c+1 (T+5 to T+12) before the winner of chunk c was
       known (T+15). Chunk c then left scrambled with a seed of chunk c+1
       under its own tag and could not be read back. Seeds formed in the
       tiles arrived too late (seed 7 at cycle 11, beat 0 at cycle 4), for
       a latency of 25 cycles or a stall each chunk (58 cells a cycle).
     - serious
     - The seed is ``base xor K[cand]``, with ``base`` linear in the page
       address and chunk index. ``base`` is formed once in the hub stage and
       sent with the head beat. Context banks chosen by sequence number keep
       the tag, ``base``, threshold and weights of each chunk until its
       write-back ends (three banks, see S1).
     - ``model``, with back-to-back chunks of different pages, indices and
       winners checked beat by beat and ``wr_out`` looped into ``rd_in``.
       ``workload``, with write latency at most 20 and 64 cells a cycle.
     - covered
   * - R5
     - A core reset at read beat 20, with beat 36 arriving first after it,
       made beat 36 the head of a chunk whose tag was never sent, and 28
       wrong beats left as valid. A write beat held across a reset became a
       chunk head, and its kind bits could decode as a clear or a restore.
       A 10-beat write chunk after a full one needed its write-back while
       ``wr_out`` was still busy.
     - serious
     - TUSER has a head flag, and beats after a reset are dropped until a
       head beat. Write chunks are always 64 beats, counted inside. A TLAST
       on the wrong beat sets ``STATUS.frame_err`` and does not change the
       framing.
     - The runs ``+test=resets`` and ``+test=reset_sweep``, with a reset at every beat of a read chunk and of a
       write chunk. The run ``+test=framing``, with TLAST at beat 9, at beat 62 and
       missing. Both against the model.
     - covered
   * - R6
     - With ``hresetn`` through a two-stage synchronizer, the AHB logic left
       reset two ``hclk`` edges after the pin. HREADYOUT is high in reset,
       so a write in the first cycle after ``hresetn`` rose completed with
       OKAY and was lost, and a read in that cycle returned the reset value.
     - serious
     - ``hresetn`` resets the ``hclk`` flops synchronously with no
       synchronizer, because AHB deasserts it on a rising ``hclk`` edge. Its
       path is timed against the AHB port budget.
     - The runs ``+test=resets`` and ``+test=reset_sweep``, with a write and a read-back in the first cycle after
       ``hresetn`` rises, alone and together with ``rst_n``.
     - covered
   * - R7
     - ``wr_in_tready`` waited for a snapshot that only an AHB write would
       send. With the registers programmed at boot, a core reset alone in
       mid-traffic, with no write after it, stalled the write stream for
       good.
     - serious
     - The core runs the snapshot handshake whenever it is out of reset (see
       S5) and so receives the current registers after a core reset alone.
       ``wr_in_tready`` rises within 48 core cycles of ``rst_n`` rising.
     - The runs ``+test=resets`` and ``+test=reset_sweep``, with ``rst_n`` alone and the AHB idle, measuring
       ``rst_n`` rising to ``wr_in_tready`` rising against 48 cycles.
     - covered (21 to 24 of 48 cycles in the four-state reset simulation of the routed netlists)
   * - R8
     - ``wr_in_tready`` was low for the whole of any marked operation, but a
       restore brings 1,024 beats on ``wr_in``.
     - minor
     - The restore head and the 1,023 beats after it are taken one a cycle
       as restore beats. Beats of other kinds wait until the restore ends.
     - The run ``+test=state``, with a save, clear and restore round trip and the
       scoring afterwards matching the model.
     - covered
   * - R9
     - The 104 um band was 84 um plus two 10 um halos. Three chunk buffers
       facing one channel need two columns, one of them two macros high
       (93.6 um, 113.6 um with halos). The neighbor-state zone needed
       213.8 um of macros and halos against 180 um, with no row above or
       below a macro for the read path and the broadcast. The zone widths
       also put the hub at x = 252 um instead of the center.
     - serious
     - Halos are set per macro edge, 2 um on edges without pins. The band
       is about 120 um tall, giving tiles of about 105 x 52 um and a
       465 x 232 um die at 52% utilization.
     - The first floorplan of the top, clean in the placement check and the
       CI floorplan check.
     - covered: the placement check of the sign-off passes on the routed top, and the floorplan check of
       the placed top passes all 9 items, every macro facing the cells on its pins
   * - R10
     - The macros block M1 to M4, and M5 and M7 are vertical, so only M6
       crosses a macro. At the chunk-buffer stack about 1,500 nets crossed
       on about 1,640 tracks (92%). In the neighbor-state zone the beat went
       east to the hub and back west, 1,586 nets on about 1,840 tracks
       (86%).
     - serious
     - The 120 um band, write data that crosses the band once, a broadcast
       register that may be split so that the beat never turns back west,
       and east-west nets under 70% of the horizontal tracks in every zone.
     - The first global route of the top, with no overflow and the usage of
       each zone recorded.
     - covered: at the first global route of the placed top, 68.2% in the western neighbor-state zone,
       69.5% in the eastern one and 69.5% at the chunk buffers (own check ``route-check-top``), with no
       fault after detailed routing. The margin is 0.5 points, and candidate layouts of release 1.1 read
       up to 73.4%. Attempts aimed at the zones brought the chunk zone to 66.7% but moved the
       neighbor-state zones only within the spread of the placement (record Recovery, section Band
       zones)
   * - R11
     - The top registers of the plan came to about 6,400 flops (input 581,
       hub 418, four broadcast copies 1,640, read path about 2,000,
       write-back about 1,000, others 750). With two keystream fabrics,
       memory multiplexers, hold buffers and repeaters that is 18,000 to
       21,000 cells against the 16,000 estimated.
     - serious
     - The hub drives the tile input registers directly, with no repeater
       stage, which also saves a cycle. The read data crosses the band with
       at most one register between (two since placement, see the read
       path in the specification). A wrong estimate is corrected in the
       specification with its reason, and nothing is padded or cut.
     - The trial synthesis and placement counts of both levels.
     - covered
   * - R12
     - At 32 cells a cycle the second half of the last beat enters a tile a
       cycle later. If beats were accepted on average through a buffer,
       beat 63 could wait two more cycles, for a latency of 21 against 20.
     - minor
     - At 32 cells a cycle ``wr_in_tready`` would alternate strictly with no
       buffering ahead of the tiles. The specification sets 64 cells a
       cycle, at which the case does not arise.
     - Not needed at 64. At 32, ``workload`` with an always-valid source
       would show the write latency.
     - does not arise at 64 cells a cycle
   * - S1
     - With two context banks and two hold-memory halves at 64 cells a
       cycle, chunk 2 shares the bank of chunk 0 while the write-back of
       chunk 0 (cycles 79 to 142) still needs it. Waiting for the bank
       would cut the write rate to 57 cells a cycle against 64.
     - serious
     - Three context banks, chosen by sequence number modulo 3. A
       hold-memory half is free again once the write-back of its last user
       has read its first word.
     - ``workload`` at 64 cells a cycle across wordline boundaries, with the
       wrapper assertions on. The run ``+test=order``.
     - covered (64 cells a cycle)
   * - S2
     - Only chunk heads had the head flag, so clear, restore and save beats
       sent after a core reset were dropped. Exempting marked beats from the
       drop instead let the rest of a restore cut by a reset start a new
       restore, which waited for beats that never came and hung the stream.
     - serious
     - The head flag is also set on a save request, a clear and the first
       restore beat. After a core reset every beat is dropped until a head
       beat of any kind.
     - The runs ``+test=resets`` and ``+test=reset_sweep``, with a reset during a restore followed by a save, a
       clear and a restore. The run ``+test=state``.
     - covered
   * - S3
     - The tile clock gate closed when the synchronized reset was released,
       before the release had passed the reset pipeline to the tile. The
       first chunk after the reset then opened the gate while the tile still
       held reset, and its head beat was lost in the tiles.
     - serious
     - The gate stays open while any stage of the reset pipeline is
       asserted, and for one more edge after the released reset has reached
       the tile.
     - The runs ``+test=resets`` and ``+test=reset_sweep``, with a chunk head in the first cycle that
       ``wr_in_tready`` is high after a reset, checked against the model.
       Four-state reset simulation.
     - covered
   * - S4
     - ``rd_in`` had no TREADY, so a read chunk that started just after a
       core reset was taken while the read path was still in reset, and was
       lost without any sign.
     - serious
     - ``rd_in_tready`` is driven by a register. It is low only while the
       core is in reset and until the read path can take a beat.
     - The runs ``+test=resets`` and ``+test=reset_sweep``, with a read head in each cycle around ``rst_n``
       rising, every beat refused or descrambled correctly. ``read``, with
       ``rd_in_tready`` high throughout.
     - covered
   * - S5
     - It was not defined when a register write, or the reset values after
       ``hresetn``, reach the core, so software could not tell which chunks
       use new thresholds and weights.
     - minor
     - The snapshot handshake runs continuously, so every register write
       and the end of ``hresetn`` reach the core. ``STATUS.busy`` reads 1
       until the core holds a snapshot taken after the change.
     - The runs ``+test=resets`` and ``+test=reset_sweep``, with ``hresetn`` alone in mid-traffic and register
       writes in each cycle of a round, and chunks sent after ``busy``
       reads 0 checked against the model.
     - covered
   * - T1
     - The README called 44,000 and 32,000 cells the specification's
       estimates of the tile and the top. These are the planned counts of
       the sign-off limits, and the specification's estimates are 22,000 and
       16,000. The README gave 39,830 placed cells at the top and the
       specification 42,845.
     - minor
     - Both documents give the estimates, the synthesized and the placed
       counts from the release run, placed cells being every cell of the
       routed level but taps, end caps, fillers, decaps, memories and tiles.
     - The README's target table and the specification's size table, both
       from run R-518684c.
     - covered
   * - T2
     - The tag of release 1.0 was not in a clone of the repository, so the
       release could not be found by its name.
     - minor
     - The README has a table of releases, each with the commit of its
       figures and its record. Release 1.0 stays buildable from ``5d9f2b6``.
     - The release table of the README.
     - covered
   * - T3
     - The IR analysis of the top's final report found supply pin metal of
       two chunk buffers joined to no wire or via (1.6% of one's ``VDD`` pin,
       3.3% of the other's ``VSS`` pin). The two macros stand 1.06 um apart,
       their grids' 2 um halos overlapped, and the straps of each stopped
       short of the outer pin rows.
     - minor
     - The memory grid's halo is 0.5 um at the top and bottom edges, so
       every pin row of every memory has straps and vias.
     - The final report of the release build, with no such warning, and the
       sign-off's ``grid`` and ``ir`` checks.
     - covered
   * - T4
     - The top's stream port registers stood 29.2 ps from the mean clock
       arrival against 30 ps, and the sign-off's clock check read 30.0 ps.
     - minor
     - The ECO stage moves stream port registers more than 20 ps after the
       mean ahead of their leaf buffer, as it delays those more than 20 ps
       before it.
     - Own check ``clock-skew`` and the sign-off's ``clocks`` check on the
       release build.
     - covered: top stream port registers within 27.9 ps of the mean at SS by the own check and
       27.1 ps by the sign-off, 2.1 and 2.9 ps inside the limit
   * - K1
     - Chunk k is admitted with ``force`` = 0, a write sets ``force`` = 1,
       and the new snapshot reaches chunk k+1, admitted about 15 cycles
       before chunk k's winner is registered. An override read from the
       newest bank or the live snapshot writes chunk k forced, with a
       matching tag, so no tag check sees it.
     - serious
     - The override comes from the chunk's own context bank entry, the one
       that gives the write-back its ``base``, and the selection's last
       stage takes it there (specification, section Seed override).
     - The ``+test=order`` run's seed case: 24 writes of ``SEED_CTRL`` into a
       running stream in three directions, with back-to-back chunks and a
       snapshot load between their admissions, and every chunk's tag and
       data against the old or the new value, wholly.
     - covered: all 12 bench runs pass on the patched RTL and on the
       synthesized and final netlists (sign-off ``bench`` and ``gatesim``,
       run R-1c64f7d), with 15 snapshot loads between back-to-back admissions seen
   * - K2
     - The floorplan and route checks read the placed database before the
       tree, which a change of the routed top never touches, so they would
       pass on release 1.1's figures. A new global route of the routed top
       counts tree and repair cells that the 69.5% never counted, with 0.5
       points of margin.
     - serious
     - New cells stand beside the logic that they join, placed where they
       add the fewest nets across the band zones' worst cuts. The change's
       zone figure is the count of nets that cross each zone's worst cut
       after the change and did not before, within that zone's margin to
       70%, and the floorplan check reads the changed top's final DEF.
     - Own checks ``eco-zone-crossings`` (x = 125, 235 and 333 um) and
       ``eco-floorplan-check-top`` of the changed top.
     - covered: 12, 11 and 8 new nets across x = 125, 235 and 333 um
       against margins of 60, 15 and 14, and the floorplan check of the
       changed top passes every item (run R-1c64f7d)
   * - K3
     - Synthesis folds each enable into an inferred clock gate, so the
       copied fan-in cone of ``SEED_CTRL`` is the bus alone. On a leaf
       buffer the register would follow every AHB cycle, and on another
       register's gate it would load on that register's writes. A copied
       gate with its test enable tied low breaks the ``hclk`` chain in
       shift, and copied flops are not scan flops.
     - serious
     - Every new flop becomes a scan flop on ``scan_en`` and joins a chain
       of its clock. The new register sits behind a copy of the gate that
       synthesis inferred for its own enable, fed from a leaf buffer of
       ``hclk``, with its test enable on ``scan_en``. The other new flops
       share the existing gates of their enables.
     - The register cases of the patched bench on the final netlist
       (sign-off ``gatesim``), equivalence of the final netlist to the
       patched synthesis (sign-off ``equiv``), and scan shift through every
       chain of the changed top.
     - covered: the final netlist is proved equal to the patched synthesis
       and the register cases pass on it, and all 24 chains of the changed
       top shift, with the clk chains at 693 and 694 flops and the hclk
       chain at 132 (run R-1c64f7d)
   * - K4
     - ``--only lock,design,bench`` runs neither coverage nor mutants, and a
       second top mutant run takes about 20 minutes.
     - serious
     - CI runs the change's configuration with lock, design, bench,
       coverage and mutants. Release 1.1's coverage and mutants, on frozen
       RTL and a locked bench, run in ``make signoff`` alone.
     - CI's time and its sign-off lines at each landing.
     - covered: CI passed in 417 s on a clean clone of commit 78fc90c, the
       change's coverage and mutants included (mutants 271 s)
   * - K5
     - The same designers write the RTL patch and the bench patch outside
       the lock, so a shared misreading (such as K1) passes both.
     - serious
     - The bench patch was written from the register's specification apart
       from the RTL patch, and landed first. It adds cases and weakens no
       check of the locked bench. Three lines of the locked bench changed:
       the list of accepted test names, the registers run's random writes,
       which leave out address 0x18 because it is now writable, and the
       end of a run, which waits for a hosted seed case.
     - The commit order (bench ``22bc658`` before RTL ``f663a8c``) and the
       patch's diff against the locked bench (record Release 1.2 change).
     - covered
   * - K6
     - Release 1.1's own ECO stage resized 288 cells and legalization moved
       10 of them, against a goal of no moved cell.
     - minor
     - ``cells_moved`` is at most 20, each listed by name with its reason.
       Every cell of release 1.1 is held against resizing and moves during
       the change's repair, so that only new cells change.
     - The frozen check's figures in the change's sign-off run.
     - covered: ``cells_moved`` 0, ``cells_resized`` 0, 143 cells added
       and 18 swept cells removed (run R-1c64f7d)
   * - M1
     - In capture ``rst_n`` counts from the mean clock arrival, so the first
       stage of the core reset synchronizer, clocked 66.5 ps after it, is a
       port register over the 30 ps bar, and a delay on its input cannot
       move its clock or fit the function bound of +13.4 ps.
     - serious
     - The sign-off's timing and crossing groups ran in capture on release
       1.2's top before any fix. They failed hold at that stage alone; the
       sign-off's bar for port registers in capture is 5% of 10 ns, which
       the stage met. The first pass moved the stage's clock and kept the
       function bound (+17.5 ps on its path), but the early clock breaks the
       block's skew of 100 ps (129.7 ps), so release 1.3 holds the stage's
       input high in test mode instead, by a patch of the reset controller,
       and the stage keeps its clock.
     - The first capture run's items and ``runs/release_1_3_capture_start.txt``;
       sign-off of the release 1.3 top in capture and function; the own
       checks ``capture-timing``, ``flat-timing``, ``clock-skew`` and the
       netlist capture case ``scan-capture-top``.
     - covered: capture hold +9.4 ps flat within each clock, the stage
       constant in capture, skew 63.6 ps, the function bound +4.6 ps flat,
       and the
       netlist case captures 1 (0 on release 1.2's top)
   * - M2
     - The chunk counters behind the reset bypass hold capture by +0.9 ps,
       and a reroute of ``rst_n`` or a spare gate on their leaf turns them
       negative.
     - serious
     - Every ``rst_n`` endpoint is listed from the first capture run and
       timed before routing and on the final layout. A buffer ahead of the
       bypass inputs delays every capture path from ``rst_n``, and spare
       gates take no leaf of a port register, ``rst_n``'s endpoints
       included.
     - ``runs/release_1_3_capture_start.txt`` against
       ``runs/release_1_3_capture_pass1.txt``; the flat capture check.
     - covered: every ``rst_n`` endpoint at +29.3 ps or more at the top
       (``runs/release_1_3_capture_release.txt``), +9.4 ps flat over all
       capture paths
   * - M3
     - A spare clock gate's pin on a port register's leaf takes the stream
       port registers from 27.6 ps to about 31 ps off the mean, and the tile's
       views go stale.
     - serious
     - Spare gates take no leaf of a port register and are fed through a
       buffer of their own, and every register's clock arrival is compared
       with the start before routing and on the final extraction. The spare
       tile's LEF, GDS and Liberty are written from its routed database and
       the top is timed with them.
     - The own check ``spare-clock-change`` at both levels, ``clock-skew``'s
       port registers, the spare tile's views.
     - partly: tile 1.05 ps, top port registers 28.4 ps, but 3.14 ps at the
       top's final extraction, where three spare gates share one net above
       the leaves (four attempts, record Release 1.3)
   * - M4
     - The reset's crossing entry is limited to function, so nothing covers
       ``rst_n`` reaching the core registers through the bypass in capture.
     - minor
     - A crossing entry of ``rst_n`` with modes ``capture`` and scheme
       ``other``, with its reason, beside the reset entry of ``func``.
     - The crossings check of the release 1.3 top in every mode.
     - covered: crossings pass in capture on release 1.2's and on release
       1.3's top
   * - N1
     - A spare flop clocked through its cluster's feed buffer and gate
       arrives 65 to 75 ps after the feed net at SS; on a leaf near the hub
       that breaks the block's skew of 100 ps, a scan input from a
       neighbour on the same leaf misses hold at FF, and with the gate
       enable at a constant the timer propagates no clock, so nothing shows
       it before routing.
     - serious
     - Clusters fed from a net above the leaves, or within the skew and
       insertion bound with 10 ps to spare; gates enabled by real signals;
       each new flop's arrival and hold on data and scan inputs read in a
       timer session before routing; scan inputs from flops of like
       arrival or through a spare buffer; the used spares counted as design
       registers in the own clock checks.
     - The edit's pre-route timer reports; sign-off hold in every mode at
       FF; the own check ``clock-skew`` with the used spares.
     - covered: read pair on a net above the leaves (500.3 ps), status copy
       537.3 ps against a bound of 551.7 ps, worst pre-route hold +20.0 ps
       (scan input of the status copy), sign-off hold +13.2 ps, skew
       75.9 ps, insertion 537.6 ps, port registers 28.4 ps
   * - N2
     - Listing M1 to M7 under the frozen table's ``layers`` makes every new
       wire a failure and leaves M8 and M9 uncompared.
     - serious
     - ``layers`` holds the layers that must not change: V5 to M9. The
       signal layers that change are judged by ``nets_rerouted`` and the
       frozen net list, and the record counts shapes per layer.
     - ``--only frozen`` on a trial edit, then the frozen check of the full
       change; the layout comparison per layer.
     - covered: ``make metal-frozen-trial`` moves one spare input to a live
       net with one wire on M6, and the frozen check fails on ``layer/M6``
       and that net alone (11 of 12); the same trial with its wire on M3
       passes the frozen check, so the target fails on it; the full change
       passes (12 of 12, 54 nets against 100, equal to the edit's list),
       with the shapes counted per layer
   * - N3
     - If the core-side status copy is cleared by the core reset, a reset
       during a capture can make ``STATUS[3]`` read 0 while ``STATUS[1]``
       keeps 1, or go metastable; if only the layout clears it,
       equivalence fails.
     - serious
     - The status copy has no reset and loads on the request's rise; the
       head flag and sticky bit clear on the core reset, the ``hclk`` copy
       on ``hresetn``; the RTL patch does the same.
     - Sign-off equivalence and rtl checks; the bench case
       ``+test=model+read_status_rounds`` (core reset in each cycle of a
       round with the sticky bit set).
     - covered: equiv 6 of 6, rtl 7 of 7, bench 16 of 16
   * - N4
     - Taking a spare feed's input and branch wire off a ``clk`` net moves
       ``clk`` arrivals (3.14 ps in release 1.3 from 3.3 um on one net).
     - serious
     - No feed leaves a ``clk`` net; the ``hclk`` copy takes ``hclk``
       through its cluster's spare buffer ahead of the gate.
     - The own check ``metal-clock-change`` against release 1.3's
       extraction, both clocks, SS and FF.
     - covered: no ``clk`` feed moved; the ``hclk`` copy's buffer on
       ``clknet_leaf_4_hclk`` leaves every existing register within
       1.26 ps at SS and 0.66 ps at FF, on the fourth attempt (the third
       gave 2.07 ps, record Release 1.4)
   * - N5
     - Renaming a spare counts as a cell removed and one added; keeping the
       ``spare_`` names without more makes the own checks stop on spares
       with driven inputs and leave the new flops out of chains, gated share
       and skew.
     - serious
     - Every instance keeps its name, the new registers are named by their
       output nets, and a generated list of the used spares makes the own
       checks count them as design flops.
     - ``--only frozen,crossings``; the own checks ``scan-shift-top`` and
       ``metal-floorplan-check-top`` on release 1.4's final DEF.
     - covered: 0 cells added and removed, crossings 9 of 9, 24 of 24
       chains shift with the four new flops, floorplan check 10 of 10 with
       the 28 used spares taken as design cells
