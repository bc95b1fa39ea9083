Batken-TPR design review
========================

The plan was reviewed before design work by reviewers who had the requirements
and the plan only. They worked concrete cases through it, in ordinary operation
(O), limits, errors and mode changes (L) and the budgets (B), and reported each
fault with its failing case. A second review of the refined micro-architecture
found six more cases (S), the plan of the 133 MHz grade three more (G), and
the plan of the fill four more (D). The reviews of the one-lane derivative
and of revisions 2 and 3 are in their own sections below.
Every fix below is part of the Batken-TPR specification and interface.

In the last column, "exists" marks a model or data set in the repository, and
"passes" a run or check that passed in the sign-off run recorded in
``runs/signoff.csv`` or in CI.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - serious
     - Collisions come in runs, so the rate is a mean over rays, and
       unrelated planes give 0.57 rays per lane per cycle, below 0.6.
     - Lane 1 starts at plane floor(PLANES/2), and the host numbers the
       planes so that each such pair is about two rows apart (mod 4).
     - Arbiter cycle model and helical workload in the reference model
       (exist). ``+test=helical`` with ``FIGURE helical_rays_per_lane_cycle``
       at least 0.6 (passes).
   * - O2
     - serious
     - A registered ``bp_tready`` reaches the output register a cycle late,
       so a beat is sent twice or lost when ready falls.
     - ``bp_tready`` drives the output register's load enable and the pop
       behind it directly, within the 4.5 ns east budget.
     - ``+test=backpressure``, scoreboard counts every beat once (passes).
   * - O3
     - minor
     - A clamp at y of 15 rows or more needs r = 14 with f = 1.0, which the
       fraction cannot hold.
     - y saturates to 0 .. 15359 (Q.10), and the ray is flagged clipped.
     - ``+test=rows`` at y below 0, near 14.x and above 15 against the model
       (passes). Case data exists.
   * - O4
     - minor
     - With one lane no odd channels were produced and the packer waited for
       lane 1.
     - One lane walks all 32 channels, alternating the tables, and the packer
       pairs consecutive rays.
     - Every bench run on a one-lane copy of the top against the model's
       expected data (passes, ``tools/bench_lanes1.sh``).
   * - O5
     - minor
     - The output order depends on the plane pairing, and the ray word had no
       plane field.
     - The ray word carries plane, clip, channel and tile fields, and the
       interface gives the order.
     - Scoreboard checks every field of every ray in each bench run
       (passes).
   * - L1
     - serious
     - BIST started mid-traffic raises ``BIST_EN`` with ``MEN`` at 1 and
       empties slots that still emit rays, and a test reset mid-March drops
       ``BIST_EN`` with ``BIST_MEN`` at 1.
     - Start only with RUN = 0 and IDLE = 1, else refused. Every ``BIST_EN``
       change is wrapped in idle cycles, also on a stop.
     - ``+test=mbist`` with a refused start, and ``+test=reset_test`` with a
       test reset during BIST then traffic (passes). BIST pass on the final
       netlist (passes).
   * - L2
     - serious
     - After a fabric reset a stale acknowledge completes the next request,
       and during a core reset the fabric samples read data that is being
       reset.
     - Read-data holding register without reset, fabric waits for the
       synchronized acknowledge to read 0, unacknowledged accesses in core
       reset end in ERROR.
     - ``+test=reset_fabric`` and ``+test=reset_core`` with an access pending
       and one in the first cycle after release (passes).
   * - L3
     - serious
     - Framing by count only lets a core reset at beat 137 or one early
       ``fm_tlast`` misalign every later tile.
     - A tile is accepted only with ``fm_tlast`` on beat 255, and a mismatch
       drops the slot, sets ``FRAME_ERR`` and resynchronizes. The
       resynchronization point is changed by S1.
     - ``+test=framing`` with early and late ``fm_tlast``, misplaced
       ``fm_tuser`` and a core reset mid-tile (passes).
   * - L4
     - serious
     - RUN = 0 does not mean idle, because full slots keep reading the
       single-port tables while a table write arrives.
     - ``STATUS.IDLE``. Table access and BIST start need RUN = 0 and IDLE =
       1, else ERROR or refused.
     - ``+test=ahb``, table write while draining ends in ERROR and changes
       nothing, then succeeds after IDLE (passes).
   * - L5
     - minor
     - A lone high-half write commits a stale low half to another entry, and
       a plane beyond PLANES reads unloaded words.
     - The staged low half keeps its entry and a valid bit, and a high write
       without a match is ERROR. PLANES and TILES are range-checked when RUN
       is set.
     - ``+test=ahb`` with lone halves, mismatched entries, PLANES 0 and 65,
       TILES 0 and 33 (passes).
   * - B1
     - serious
     - Banks under the coefficient SRAM share a band with the 191 um even
       table, so the north band needs 2,595 um in a 2,520 um outline.
     - Three horizontal bands, with the coefficient SRAM and even table
       north, banks and lanes in the middle and odd table and control south.
       Works down to about 2,350 um.
     - Floorplan check in CI (positions, halos, orientations, pin sides) and
       the layout picture (passes).
   * - B2
     - serious
     - Macro input hold (0.85 to 1.05 ns slow, 0.4 ns fast) is about 0.6 ns
       short for a flop beside the pins, and 1,500 to 2,400 hold cells were
       in no budget.
     - Macro clock pins about 0.5 ns early, with a written reason, and the
       remaining hold cells carried in the cell and area budgets.
     - Routed hold at both corners in every mode at sign-off, with a run
       record of macro clock skew and hold cell count (passes).
   * - B3
     - serious
     - An outline sized from synthesized area leaves out scan flops and about
       4,000 placement cells, giving about 55% utilization.
     - The outline is fixed at RTL freeze from the placed area of the first
       full pass.
     - Own utilization check on the routed database against 52% (passes).
   * - B4
     - minor
     - The east third draws about half of the current, so the taps at 5W/6
       carry about 31 mA at 1.25 times peak, not 23 mA.
     - Each tap and its straps and vias are sized from the solved current of
       its own tap.
     - Own EM check on the sign-off currents over the peak window, scaled by
       1.25, against 60% of the LEF limits, and the clock trunk width check
       (passes). The taps at 5W/6 carry the most, 21.5 mA at 1.25 times peak.
   * - S1
     - serious
     - Resuming at the next ``fm_tlast`` after a reset or framing error takes
       the next tile as tile 0, so the rest of the view is shifted by one or
       more tiles.
     - The writer discards beats until ``fm_tuser`` and takes that beat as
       beat 0 of tile 0. A misplaced ``fm_tuser`` beat is itself a
       resynchronization point.
     - ``+test=framing`` and ``+test=reset_core``, with tile and channel
       fields checked after recovery (passes).
   * - S2
     - serious
     - Lanes keep their prefetched coefficient sets across RUN = 0, so a
       table reload without a core reset is not seen by the first planes of
       the next run.
     - On RUN 0 to 1 both lanes invalidate both sets and fetch them again
       before their next ray.
     - ``+test=ahb`` reload without reset, output checked against the model
       with the new tables (passes).
   * - S3
     - serious
     - With RUN = 0 the intake rule was open, and IDLE ignored a partly
       written slot, so a table write could meet the lane reads of that tile
       once it completed.
     - A begun tile is completed and no new one begun at RUN = 0, and IDLE
       counts a filling slot as busy but not beats in the skid buffer.
     - ``+test=ahb`` with RUN = 0 mid-tile (passes).
   * - S4
     - serious
     - A core reset asserted inside a table macro's hold window changes its
       pins through asynchronously reset input registers and corrupts a word
       that should survive the reset.
     - Table and BIST pin registers have no asynchronous reset and are
       cleared synchronously by ``clear_n``.
     - Own table-input structure check on the netlist, and
       ``+test=reset_core`` reading the tables after the reset (passes).
   * - S5
     - serious
     - Bridge payload registers with reset go to 0 on a fabric reset while
       the core still sees the request, so it writes 0 to ``CTRL``.
     - Address, write flag and write data are held in registers without
       reset, loaded only when a new request starts. Only the request flag is
       reset.
     - ``+test=reset_fabric`` with a write pending, registers checked
       afterwards (passes).
   * - S6
     - serious
     - A slave behind a reset synchronizer leaves reset two ``hclk`` cycles
       after the master and misses a transfer in the first cycle.
     - ``hresetn`` is applied directly, and the chip releases it
       synchronously to ``hclk``, as written in the integration notes.
     - ``+test=reset_fabric`` with an access in the first cycle after release
       (passes).
   * - G1
     - serious
     - The power goals of the two grades (82 mW at 8.68 ns, 94.9 mW at
       7.5 ns) are one bound of about 712 pJ a cycle, and release 1.2 leaves
       6.9 pJ a cycle under it. Splitting the geometry and interpolation
       multiplies over two stages adds at least 372 flops and fails both.
     - The 7.5 ns closure adds no stage. Paths are mended by synthesis,
       placement, sizing and the clock tree first, and every change is
       costed with the power check of both grades.
     - The power checks of both configurations in the release run of
       release 2.0: 94.33 mW of 94.9 at 7.5 ns and 81.55 mW of 82.0 at
       8.68 ns, with no RTL change (passes).
   * - G2
     - serious
     - The ray queue (9 entries) and result FIFO (11) are sized to the
       11-cycle round trip from grant to output. One more stage in a lane
       drops the credit one cycle in twelve, and the peak window of
       ``+test=peak`` disappears.
     - Each added stage gets one more queue or FIFO entry, and a change of
       the 11-cycle lag is listed as open.
     - No stage was added, so the queues and the lag are unchanged.
       ``+test=peak`` and ``+test=helical`` at 8.68 and 7.5 ns in the
       sign-off's bench and gatesim checks of both grades, and the
       peak-window probe in CI at both periods (passes).
   * - G3
     - medium
     - The sign-off runs the bench at the first clock period of the design
       file and holds the power check to the constraints' period, so one
       design file fails the 133 MHz grade's power check. The core period
       was written out in the clock, crossing and reset constraints, and the
       EM and trunk checks read the slower grade's currents at 115.2 MHz.
     - The 133 MHz grade names its own design file with ``core_clk`` at
       7.5 ns. Both grades read one set of constraints, with the core period
       as a mode variable. EM and the clock trunk are judged on the 133 MHz
       grade's currents at 133.3 MHz.
     - The power check of each configuration, which states the period of
       its workload and of its mode. The CI step ``ci-grades`` compares the
       design files. The EM and trunk lines name the run and the frequency
       they judged (passes).
   * - D1
     - serious
     - Metal5 is 9.5% of the die against a 35% minimum. The macros (31% of
       the die) hold no Metal5, so without fill over them the rest of the
       die would need 42% Metal5, more than a fill pattern gives after its
       spacing to wires, clock and port channels.
     - Metal5, TopMetal1 and TopMetal2 are filled over the macros too,
       clear of the straps, their via arrays and the Metal5 signals. Only
       Activ and Metal1 to Metal4 stay off the macros.
     - The density rules in the sign-off's drc check of both grades, and
       the density report of the release record: Metal5 41.2% over the
       die, 34.4% in its emptiest window (passes).
   * - D2
     - serious
     - The energy left under the power goals is 3.9 pJ a cycle at 8.68 ns,
       about 2.7 pF switched every cycle. The clock tree has 20.5 pF of
       wire, and fill near every net commonly adds 5 to 15%.
     - Keep-outs are a capacitance budget from the start: the clock network
       is 3 um clear of fill on its own layer and 2 um on the layers above
       and below, signal wires keep 1 um, and the fill goes first into open
       areas. One 800 um window is filled and extracted alone.
     - ``make fill-window fill-rc-window``: clock 1.1% and data 4.9% more
       capacitance inside the window, 2.1 pJ a cycle estimated for the
       block. ``make fill-power`` on the whole fill: 81.72 mW of 82.0 at
       8.68 ns and 94.53 mW of 94.9 at 7.5 ns (passes).
   * - D3
     - serious
     - Activ needs 0.16 mm2 more for 35%. Outside the pin-access strips and
       port channels the free room would need 46% coverage, more than the
       kit's fill pattern gives.
     - Activ fill also goes into the pin-access strips and port channels,
       which it does not block, in dense squares of 1 to 3 um at the
       0.42 um minimum space. GatPoly gets no fill.
     - The density rules in the sign-off's drc check, and the release
       record: Activ 39.7% over the die, 35.9% in its emptiest window
       (passes).
   * - D4
     - serious
     - With the fill in the GDS alone, the sign-off's timing, power, IR and
       EM keep reading the unfilled layout, and the hand-off SPEF and timing
       models leave the fill out. Hold is set by skew, and fill moves clock
       arrivals.
     - ``make fill-probe`` shows that the sign-off's extraction does not
       read fill in the database. The project extracts the whole filled
       layout at three corners with the same rules, times every endpoint in
       every mode at both grades on it, adds the fill's switching power net
       by net, and ships those parasitics with the timing models made from
       them.
     - ``make fill-probe``, ``make fill-timing`` (every mode and corner at
       both grades, worst hold +0.040 ns at the fast corner) and
       ``make fill-power`` in the release run, and the hand-off manifest
       (passes).

One-lane derivative
-------------------

One reviewer read the requirements, the plan with its section on the one-lane
derivative, the derivative's proposed limits beside the two-lane block's, the
specification, the RTL of the top, crossbar, packer and interpolation lane,
the testbench and its peak probe, the floorplan settings, the power figures of
releases 2.0 and 2.1, and the kit's Liberty and LEF for the 512x16, 512x32 and
512x64 macros. It worked cases in ordinary operation, at limits and mode
changes, and against the budgets (P). The fixes are in the plan and in the
Batken-TPR specification, section One-lane derivative, and the derivative's
limits were set after them. The last column names the runs that cover each
finding and what release 3.0's release run gave (``runs/release_3_0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - serious
     - The bench instantiates the two-lane top with no parameters, compares
       the whole ``CONFIG`` word with the lane count and expects one fixed
       IDCODE. On ``batken_tpr_1l`` its netlist runs do not elaborate, and
       with the two-lane top in the file list its RTL runs test the two-lane
       block. ``+test=ahb`` fails at ``CONFIG``, and ``+test=mbist`` and
       ``+test=reset_test`` at IDCODE.
     - The bench takes the design under test, the expected IDCODE and the
       expected ``CONFIG`` word from the design file's bench settings. Every
       two-lane run keeps its checks.
     - Every bench run on the derivative's RTL and routed netlist (the
       sign-off's bench and gatesim checks of ``signoff/batken_tpr_1l.toml``),
       and every two-lane run with release 2.1's results. Passed: 16 of 16
       bench items and 22 of 22 gatesim items on the derivative, and both
       configurations of ``batken_tpr`` with their records.
   * - P2
     - serious
     - ``+test=peak`` with one lane prints no window, so the power check, and
       IR and EM at 1.25 times peak, cannot run. The peak case has 16 planes,
       so one lane reads in 512 cycles a tile that is written in 256, and the
       writer cannot take a beat every cycle. The window rule asks for a beat
       every cycle, which one lane gives every second cycle.
     - The derivative's peak case has 8 planes (256 rays for the 256 beats of
       a tile). Its window has the lane granted and the writer taking a beat
       in every cycle and a beat leaving every second cycle, for at least
       1,000 cycles, with the lag from grant to beat measured by the probe.
       The bench selects the case and the rule by the design under test.
     - ``+test=peak`` on the derivative prints a window of at least 1,000
       cycles, equal to the window of the peak probe
       (``tools/peak_probe.sh``), and the sign-off power check runs on it.
       Passed: 1,271 cycles, equal to the probe's in CI (``ci-peak-window``),
       and the power check averages over it.
   * - P3
     - medium
     - At the kit's typical figures, the sign-off's power corner, the banks
       draw 3 x 36.0 + 2 x 42.3 pJ, about 193 pJ a cycle (22.2 mW), not
       19 mW, and the estimate was about 56 mW, not 52. With every ray on an
       odd row the banks read four words a ray (26.3 mW), and the block draws
       about 60.6 mW, above the proposed goal of 60 mW.
     - The peak case puts every ray on an odd row, so that each ray reads
       four words, the most a ray can draw. The estimate is about 61 mW, and
       the goal is 64 mW.
     - Sign-off power on the derivative's peak run, with the share of odd
       rows that the bench prints. Passed: 49.76 mW with an odd-row share of
       1.000 (49.83 mW with the fill), against 64 mW.
   * - P4
     - medium
     - At 2.6 mm2 and 2:1 the outline is 2,280 by 1,140 um. With the
       floorplan rules (15 um margin, 20 um halos, 40 um between macros) the
       second bank ends 12.9 um from the east tables instead of 40 um, and
       stacking the banks between the tables needs 1,162 um of core height
       in a 1,107 um core. The fit needs about 2,307 um of width, and
       0.42 mm2 of placed cells at 52% give about 2,337 um.
     - The plan states the fit: about 1,160 um of core height with a 220 um
       bank channel (1,100 um with 160 um) and about 2,310 um of width. If
       the area at 52% cannot hold both, the bank channel narrows first and
       then the arrangement changes. The utilization does not.
     - The floorplan check in CI and the utilization check on the routed
       database. Passed: the outline is 2,325 by 1,162.5 um from the first
       pass's placed area at 52%; the 220 um channel stays, because the banks
       end 58 um west of the channel tables; routed utilization 51.96%.
   * - P5
     - minor
     - The 512x32 bank reads in 6.56 to 6.86 ns at the slow corner, 0.2 ns
       later than the 512x16 bank at every table point, not in the same time.
     - The budget is about 1.1 ns after the macro at 8.68 ns, and 1.6 ns with
       the early macro clock.
     - Sign-off setup at the slow corner on the bank read-data registers.
       Passed: the sign-off's worst setup slack over every endpoint is
       +1.073 ns at the slow corner; our path report gives +1.642 ns at the
       worst bank read-data register, with the macro clocked 0.5 ns early and
       without the 5% derate.

The reviewer found sound the bank map (one word per view for an even row, two
banks at ``j`` or ``j + 1`` for an odd row, with ``j + 1`` at most 3), the two
32-bit writes a beat, the packer and the 11-entry result FIFO with one lane,
the absence of an arbiter, the BIST run length (every macro keeps its
depth), the macro area (0.603 against 0.708 mm2), and the cell estimate and
ceiling. It did not read the tile writer, BIST or lane RTL in full, the
constraints, or the IR and EM scripts.

Revision 2
----------

One reviewer read the requirements, the plan with its section on revision 2,
the specification's sections on spare cells and registers, the interface, the
RTL of the register file, TAP, output packer and both tops, the records of
releases 1.2, 2.1 and 3.0, the patch, fill, GDS and spare scripts, and the
sign-off configurations. It worked cases in operation, at limits and mode
changes, and against the budgets (R), and found no serious fault. The fixes
are in the plan and in the Batken-TPR specification, sections Revision 2 and
Spare cells. The last column names the runs and tests that cover each
finding and what release 3.1's release run gave (``runs/release_3_1.rst``).
Release 3.1 made revision 2 as a metal-only patch. Both parts now ship as new
layouts of the whole flow that take no spares, so the patch's reports, the
GDS comparison and the bench runs on the released RTL named below run only
at commit ``f869b0c``.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - medium
     - Release 1.2's patch puts an added register on the spare flop nearest
       its module's flops and taps a port input on the port net itself. Its
       sticky bit landed at (1513, 605) um, about 1.1 mm from the ``bp_*``
       pins.
       Made the same way, the set gate of ``OUT_WAIT`` lands about 0.55 mm
       from the pins and adds about 95 fF to ``bp_tready`` (3.97 fF today).
       That net feeds the block's worst path at 7.5 ns (+0.461 ns, +0.447 ns
       with the fill), and the port's driver model and first buffer lose
       about 0.2 ns of it.
     - A spare flop within about 150 um of the ``bp_*`` pins registers the
       wait condition, and the sticky bit is set from it a cycle later. The
       patch names an anchor for each added register and reports, before
       routing, the load that it adds to a port net and that port's slack at
       7.5 ns.
     - Sign-off setup at 7.5 ns on the ``bp_tready`` paths, and the patch's
       pre-route port report. Passed: the wait register is a spare flop
       127.3 um from the pins on the block (120.3 um on the derivative), its
       gate beside it, and ``bp_tready`` gains one 2.84 fF input behind its
       input buffer, which the sign-off wants before any gate. The sign-off
       reads the ``bp_tready`` paths at +0.412 ns at 7.5 ns (+0.461 ns
       released); the flow's own timing gave +0.586 ns before the patch and
       +0.536 ns after.
   * - R2
     - minor
     - The patch script unroutes and reroutes the whole of every net it
       touches. The clock net that gains a spare flop would move for every
       sink and could take Metal5, where the frozen TopMetal1 fill keeps
       2 um from clock wires. The fill's keep-outs (1 um from signals, 3 um
       from clock wires on their layer, 2 um above and below) reach beyond
       the wires, so clearing only the fill that a new wire meets leaves
       fill inside them.
     - A clock net keeps its wires and gains only the new branch, on Metal2
       to Metal4, with the setup and hold of its sinks reported before and
       after. Metal1 to Metal5 fill is cleared and refilled by the fill
       stage's rules around every rerouted net, the neighbours that the
       router moved included.
     - The layer-by-layer comparison of the revised GDS with the release,
       hold at the fast corner with the fill at both levels, the density
       rules on the revised GDS, and the patch's check of the clock wires.
       Passed at both levels: only Metal1 to Metal5 and Via1 to Via4 differ
       from the release; hold with the fill +0.040 ns on the block and
       +0.030 ns on the derivative at the fast corner; density passes; each
       clock net that gained a flop keeps every base wire and via, and its
       branch lies on Metal2, Metal3, Via1 and Via2.
   * - R3
     - minor
     - A beat of the derivative leaves at most every other cycle. A
       backprojector that holds ``bp_tready`` low for one cycle after each
       beat leaves the rate as it is but sets ``OUT_WAIT``, and one held
       beat in a whole run sets it too. The bit cannot mean that the
       backprojector limited the rate.
     - ``OUT_WAIT`` means that a beat waited at the east port at least once
       since the bit was cleared, and the specification and interface say
       so.
     - The bench's runs with ``bp_tready`` held for one cycle and for many,
       at both levels. Passed on the revised RTL and on both netlists of
       each revised layout (sign-off bench and gatesim).
   * - R4
     - minor
     - The IDCODE can be read only through the TAP. A driver on the AHB port
       that reads ``STATUS[4]`` at 0 cannot tell a revision-2 part that saw
       no backpressure from a part of the first revision.
     - ``CONFIG[11:8]`` ``REVISION`` reads 2 on revision 2 and 0 on the
       first revision.
     - The bench's ``CONFIG`` and IDCODE checks on the revised RTL and
       netlists of both levels, and on the released RTL. Passed: the
       sign-off's bench and gatesim on revision 2, and CI's bench runs of
       each configuration with the released design file.

The reviewer found no fault in the energy margin (0.28 mW at 8.68 ns and
0.37 mW at 7.5 ns with the fill, against about 6 uW a flop, since
``bp_tready`` is held at 1 in both peak windows), in the 3.6 ns left to
``bp_tready`` at 7.5 ns, in the balance of the scan chains with one more
flop, in the reset, write-1-to-clear and read-back pattern taken over from
release 1.2, in the use of a spare cluster about 155 um from the ``bp_*``
pins, or in the IDCODE values. It read no routed database and inferred the
positions on the released layouts from release 1.1's, so it could not show
either way how a rerouted clock leaf moves hold.

Revision 3
----------

One reviewer read the requirements and the plan with its section on
revision 3, the records of release 3.1, of the derivative's macro power and
of clock gating, the RTL, the clock-tree script, the flow settings and the
sign-off configurations, release 3.1's sign-off power by instance at
8.68 ns, its routed DEF and SPEF, and the kit's Liberty. It worked the
plan's levers against its budgets (energy, timing at 7.5 ns, hold,
utilization and the drop-in) and through the test modes (W). It did not read
the specification, the interface or the README, and it had no instance
report at 7.5 ns, so its figures at that grade are scaled by the period. The
fixes are in the plan and in the Batken-TPR specification, section
Revision 3. The last column names the runs that cover each finding and what
release 4.0's release run gave.

.. list-table::
   :header-rows: 1
   :widths: 6 9 30 30 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - W1
     - serious
     - The clock lever assumed leaf drivers of 20 to 30 sinks. The kit's
       Liberty sets a maximum fanout of 8, which the sign-off's electrical
       check holds on the propagated tree. Every one of release 3.1's 1,911
       clock nets drives at most 8 loads (253 drive exactly 8), so a leaf
       of 25 sinks fails at both grades. That was 2.5 mW of the plan's
       6.1 mW.
     - No clock driver takes more than 8 sinks. The clock-tree script
       drives the flops of each small inferred gate directly, or through one
       buffer of drive 2 or 4 chosen by the net's foretold load, in place of
       the tree builder's pair of inverters. A gate whose flops lie too far
       apart for one buffer keeps a tree. The trees are built of inverters up
       to drive 8 and aimed at 150 ps of slew, and a last step shares the
       loads of any clock net above 8 among buffers of its own.
       ``make clock-report`` gives the tree's cells, wire capacitance,
       insertion delay, spread and depth by tree.
     - The sign-off's electrical check at both grades, the clock report
       before and after, and the power by group at the clock-tree stage.
       In release 4.0 the core clock tree has 1,215 cells (13,882 um2) and
       24.7 pF of wire, against 1,428 cells (21,414 um2) and 20.9 pF for
       revision 2's function built by release 3.1's flow. Its insertion
       delay (min, mean, max) went from 1.17, 1.56 and 2.20 ns to 2.12, 2.42
       and 3.33 ns, and its spread at the registers from 1.03 to 1.21 ns. The
       clock network fell from 9.44 to 7.72 mW at 8.68 ns and from 10.90 to
       8.92 mW at 7.5 ns. The electrical check passed at both grades, with
       no net above 8 loads, and the clock slew at the registers is 139 ps
       at the typical corner. The power was measured on the routed database
       of each step, not at the clock-tree stage.
   * - W2
     - serious
     - Removing a buffer saves only its own internal power and its input
       pin, since the wire and loads it drove remain. On that count the
       4,853 repair and fanout buffers take 0.30 mW in all, and the 459 logic
       cells above minimum drive 0.17 mW. With levers 1 to 3 as planned and
       0.3 mW here, the block would end at 81.83 mW at 8.68 ns and 94.69 mW
       at 7.5 ns, within 0.2 mW of the goals, and only with all of the
       clock lever of W1.
     - The buffer and sizing lever is carried at 0.3 mW at most, and the
       rest of the cut is sought in the registers (W4). Revision 3 adds no
       stage of its own for buffers or sizing.
     - Power by group after each lever at 8.68 and 7.5 ns. In release 4.0's
       release run the block reads 80.43 mW at 8.68 ns (macros 45.50,
       registers 18.47, clock network 7.72, logic 8.74) and 93.01 mW at
       7.5 ns (52.63, 21.35, 8.92 and 10.11), or 80.60 and 93.21 mW with the
       fill, against 82.0 and 94.9 mW. The goals were met without a buffer
       or sizing stage.
   * - W3
     - medium
     - Utilization is 51.78% against a floor of 51.0%, which leaves about
       25,000 um2 of cells. Removing the gates' inverters (10,870 um2) and
       half of the buffers (14,900 um2) gives 50.99%.
     - Each lever carries an area figure. Removals are ranked by power saved
       per um2, the area of the new registers is counted back, and
       utilization stays at or above 51.2%. No cell is added only to hold
       the area.
     - The own utilization check on the routed database of every run that
       is judged. Release 4.0's release run places 35,051 cells at 52.42%
       of the core, 540 of them in the spare field (34,511 cells and 52.18%
       without it). Each step of the levers stayed within 51.2 to 53%, the
       lowest at 51.43% after the clock tree.
   * - W4
     - minor
     - In the peak window every lane is granted at every edge, so gating the
       geometry tags on their load condition saves nothing there. Their
       stages load in every cycle (208 flops, 1.36 mW, nearly all of it clock
       power).
     - The tags are written once into a small queue with as many entries as
       the stages they span, for the geometry tags, the interpolation tags
       (170 flops, 0.89 mW) and the lanes' sample tags (258 flops,
       1.73 mW). Each queue (``tpr_tag_queue``) has a pointer that steps on
       every edge of the lane's gated clock. The entry read in a cycle is
       the one written as many edges before as the queue has entries, and it
       takes the next tag at the following edge. A tag therefore leaves when
       it would have left the shift register, and the stall and credit
       behaviour is unchanged. A lane's queues hold the ray's plane,
       channel, slot, tile and first and last flags from issue to the ray
       queue (19 bits, 7 entries), the weight through the geometry (16
       bits, 3 entries), and from the grant the fraction (10 bits, 3), the
       weight (16 bits, 6) and the ray word's tag (18 bits, 8). The
       sequencer's tokens keep only the table and set select. The table
       write data loads only with a write, behind its own inferred gates.
       Each entry of the intake skid buffer and the tile writer's tile tags
       load through an instantiated clock gate, because synthesis leaves an
       enable as late as the writer's pop ungated.
     - Power by instance of the lanes before and after, the locked bench
       and peak window, and the equivalence of the revised RTL with its
       netlists. By the sign-off's power by instance at 8.68 ns, the
       registers of both lanes fell from 15.45 mW in release 3.1's release
       run to 11.88 mW in release 4.0's, and those of the intake from 1.25
       to 0.92 mW. The bench passed all eleven runs that it then had at both
       grades on the RTL and both netlists, with the helical rate (0.9181)
       and the peak window (1,271 cycles) unchanged. The peak probe in CI
       found the bench's window at both grades. The sign-off's ``equiv`` and
       ``rtl`` checks passed at both grades (277 of 19,287 compare points on
       random cycles), and CI's equivalence job proved the placed netlist.
       The mutants check failed at both grades (25 of 30 against 26), and
       survivor 15 lies in a weight queue. ``make mutant-proof`` proves
       that it changes no output.

The reviewer found the rest of the macro pins a real saving under both
pricings of the macros (1.41 mW), and the enable paths of the skid buffer's
recirculating group at +2.53 ns at 8.68 ns. From the release's figures it
could show 4.25 mW of the levers, which would leave the block at 83.3 mW
and 96.4 mW with the fill. It judged the goals reachable within the drop-in
only if the lanes' tag pipelines (636 flops, about 4.0 mW) and the lane
trees give the missing 1.3 to 1.5 mW, and the plan's first aim of 1 mW below
each goal was withdrawn.
