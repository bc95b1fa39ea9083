Batken-TPR verification
=======================

Batken-TPR is verified at its ports. A reference model fixes every output word,
a self-checking testbench drives the block through its ports alone and compares
every beat with the model, and the sign-off command runs that testbench on the
RTL, on the netlists and against mutants of the RTL. Our own scripts cover what
the command does not measure.

Reference model
---------------

The model (``model/tpr_model.py``) computes the geometry, both blends, the ray
word and the ray order bit for bit as the Batken-TPR specification gives them.
``model/workload.py`` builds the helical workload with the plane numbering
rule, and ``model/cycle_model.py`` estimates the rate from a cycle model of the
bank arbiter. ``model/make_cases.py`` writes the cases that the testbench
streams into ``tests/cases/``: tiles, tables and the expected beats for two
lanes and for one.

``tests/test_model.py`` tests the model itself: the geometry at the clip edges,
both blends, the word and bank layout, every ray of a tile once in both lane
counts, the framing of the stream and the numbering rule. Its 60 tests passed
on commit 1caa3b7.

Testbench
---------

``tb/tb_batken_tpr.sv`` instantiates the top of the level under test without
parameters and touches only its ports. It models the frame-memory source, the backprojector sink, an
AHB-Lite master that shares the bus with other slaves, and a TAP master. The
expected beats come from the model's files in the case runs and otherwise from
the bench's own copy of the arithmetic, fed by a framing reference that follows
the tile writer's rules on every beat taken. In the case runs the bench's
arithmetic is first compared with the model's file.

In every cycle of every run the bench checks:

- each beat taken at the east port against the expected one, with ``bp_tlast``
  and ``bp_tuser``,
- that a beat on offer stays unchanged until it is taken,
- that ``fm_tready``, ``bp_tvalid``, ``bp_tlast`` and ``bp_tuser`` are low in a
  core reset, and the framing flags low until the first beat after it,
- that AHB answers OKAY with no transfer pending and ends ERROR in two cycles.

A watchdog ends every run. The bench has twelve runs, listed in
``design.json`` and, for the derivative, in ``design_1l.json``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``+test=helical``
     - The helical case (48 planes, 24 tiles) against the model. It prints
       ``FIGURE helical_rays_per_lane_cycle`` and fails below 0.6.
   * - ``+test=peak``
     - The peak case (16 planes, 6 tiles) with both streams at one beat a
       cycle. It finds the peak window at the ports, checks every cycle of it,
       fails below 1,000 cycles and prints its ends.
   * - ``+test=backpressure``
     - A small case with long, short and toggling stalls of ``bp_tready`` and
       gaps in the input stream, so that every beat must leave exactly once.
   * - ``+test=rows``
     - Rays below row 0, at both ends of the fraction, in row 14, at the last
       legal position and at or above row 15, with the view weight at its
       extremes, against the model.
   * - ``+test=framing``
     - Early and late ``fm_tlast``, a misplaced ``fm_tuser``, a tile past
       ``TILES``, both flags on one beat, ``RUN`` cleared while resynchronizing
       and a short view. ``FRAME_ERR`` must be set, kept and cleared as written.
   * - ``+test=tlast``
     - ``TLAST_ERR`` beside ``FRAME_ERR``. Early ``fm_tlast`` on beat 0 and in
       mid-tile, late ``fm_tlast``, both flags on beat 0, in mid-tile and on
       beat 255, and a beat 0 with ``fm_tlast`` past ``TILES`` set both bits.
       A misplaced ``fm_tuser`` and a tile past ``TILES`` set ``FRAME_ERR``
       alone, and beats discarded after a reset, after an error and after a
       core reset set neither. Each bit is cleared alone, ``STATUS`` reads
       0x0000_0001 after reset, and a core reset clears both. Four sweeps time
       the rise of both bits and a set against a clear (below).
   * - ``+test=ahb``
     - Reset values, register writes, unmapped addresses, sizes, IDLE and BUSY
       transfers, table read-back and staging, the range checks at ``RUN``,
       refusals while running and draining, a reload without reset, ``RUN`` set
       again while every slot is full, and ``RUN`` cleared in mid-tile.
   * - ``+test=reset_core``
     - A core reset in mid-traffic with an access pending, an access in the
       first cycle after the release, configuration cleared and tables kept,
       the staged word cleared, the restart at ``fm_tuser`` and a withdrawn beat.
   * - ``+test=reset_fabric``
     - Fabric resets that cut reads and writes at a range of points, the access
       in the first cycle after each, the same on a slowed core clock, and
       ``RUN`` set and cleared while the lanes fetch their sets.
   * - ``+test=reset_test``
     - A test reset during BIST, the TAP and functional use after it, and test
       mode with the reset pins high, including a core reset pulse.
   * - ``+test=mbist``
     - IDCODE, BYPASS and shifts with pauses, a start refused while running, a
       whole run of 16,006 cycles with table accesses, ``RUN`` and intake
       refused, its pass status, a core reset during a run, a start held across
       it and a run stopped by the start bit. With ``+bist_reset_sweep`` and a
       planted fault, a core reset before the capture of ``MBIST_STATUS``
       (below).
   * - ``+test=corner_cases``
     - TAP scans that rest in Pause-IR and Pause-DR, a table write against a
       core reset, and test mode with ``scan_en`` at 0 (below).

The bench sees the block only at its ports, so ``+test=tlast`` finds the core
cycle of a STATUS access from them. Each of its four sweeps has 16 trials. A
trial leaves the writer in mid-tile, starts a STATUS access on a core clock
edge at one fixed phase against ``hclk``, with no other slave on the bus, and
offers an early ``fm_tlast`` 0 to 15 core cycles later. The run fails unless
the phase was held and the beat was taken in its planned cycle, so the access
acts in the same core cycle in every trial while the error moves by one cycle
a trial. Reads see the error up to one offset and not after it, and both bits
must turn there together, which shows that they rise in the same cycle. A read
and a write of STATUS are the same command on the core side of the bridge and
act in the same cycle, so at that offset the clear of a write meets the set.
Writes of 1 to bit 1, to bit 3 and to both must all change at the read's
offset, which holds only where the set wins. On this RTL every sweep changes
at offset 7.

We applied one fault at a time to copies of the RTL: ``TLAST_ERR`` set by a
misplaced ``fm_tuser`` or by a beat discarded while resynchronizing, not set by
a late ``fm_tlast`` or by both flags on beat 0, a write to bit 3 that does not
clear it, a write to bit 1 that clears it too, a clear that wins over the set
(of ``TLAST_ERR`` alone and of both bits), ``TLAST_ERR`` one cycle after
``FRAME_ERR``, and the bit left out of the core reset. Each copy fails
``+test=tlast`` in Verilator and in the simulator, and passes the ten other
runs in Verilator.

The sign-off bench check (``--only lock,design,bench``) passed all ten runs on
commit 1caa3b7 in 8.6 s, build included. It gave a helical rate of 0.9181 rays
per lane per cycle and a peak window of 1,271 cycles. With ``+test=tlast`` it
passed all eleven runs on commit f48627c in 12 s, with the same rate and peak
window, and coverage stayed at 807 of 817 lines and 412 of 418 branches.

``+test=corner_cases`` and a sweep in ``+test=mbist`` test four mends of the
RTL. The three parts of ``+test=corner_cases`` share one run, because the
sign-off takes at most twelve runs a design file. Each test failed on the RTL
before its mend, at both levels, and passes after it.

- TAP pause states. Instruction and data scans rest in Pause-IR or Pause-DR
  after 1, 2 and 3 bits and must resume with the next bit of their own
  register. Before the mend, an instruction scan that rested after two bits
  gave ``tdo`` 101000000000 for 100000000000.
- Table write against a core reset. The high half of ``COEF[1]`` is written
  with ``core_rst_n`` falling in its data phase. The address phase is swept
  over 8 phases of ``core_clk`` against ``hclk``, and the reset in 0.5 ns
  steps over the core period after the ``hclk`` edge at which the fabric
  takes the acknowledge, 168 trials on the mended RTL. A write that ends OKAY
  must hold the new 64 bits, and one that ends in ERROR the old or the new
  entry whole (Batken-TPR interface, section Resets at the ports). Before the
  mend, 10 of 160 writes ended OKAY and lost their entry, and none did at
  7.5 ns, where that window does not open.
- Test mode with ``scan_en`` at 0. With ``test_mode`` at 1 and every reset
  from its pin, every table entry is written and read back, and two views of
  4 and 2 tiles are checked beat by beat against the reference model, with
  ``FRAME_ERR`` at 0. Before the mend, all 1,088 entries read back with the
  high word in both halves, and the block's stream carried the tags of
  tile 15.

The sweep in ``+test=mbist`` is selected by ``+bist_reset_sweep`` and needs
a planted fault, so only the BIST fault script runs it (``ci-bist-faults``,
with the fault in bank 0). After each failing run, ``core_rst_n`` falls 6 to
120 ns before the ``tck`` edge that captures ``MBIST_STATUS``. Every
capture must be the run's status or the cleared one, and both must be seen.
Before the mend, a reset 6 to 96 ns ahead gave done with no fail bit, which
reads as a pass.

With these tests the sign-off's design and bench checks passed all twelve
runs on the three configurations on commit b28f22b (17 of 17 items each), and
``+test=corner_cases`` takes under a second in Verilator. The sweep of the
BIST fault script passed at both levels on commit ee8663e.

Release 2.0 runs the testbench, which is held fixed for it, at both grades.
The sign-off configuration of each grade runs every bench run at the core
period of its design file: 8.68 ns in ``design.json`` and 7.5 ns in
``design_133.json``. Both passed all eleven runs on commit ecf4f39 in CI, and
at 7.5 ns they gave the same helical rate of 0.9181 and the same peak window of
1,271 cycles, since the bench counts in core cycles. ``make bench``, the
one-lane runs and the two probes below also run at both periods.

``tools/bench_lanes1.sh`` runs the same bench on a copy of the top with
``LANES`` at 1, against the model's one-lane beats. CI runs it for
``+test=helical``, ``+test=backpressure``, ``+test=rows``,
``+test=reset_core`` and ``+test=corner_cases`` at both periods. On commit
b28f22b it passed all twelve runs at both periods.

The power window of the peak run rests on two lags that the bench cannot see
inside the block. The tile writer takes a beat one cycle after the input port
while the skid buffer is empty, and a ray granted in cycle ``t`` leaves in the
beat taken in cycle ``t + 11``. The probe ``tb/peak_probe.sv`` is bound into the top for the peak
run only. It finds the window from the crossbar's grants and the writer's pop,
and the CI step ``ci-peak-window`` (``tools/peak_probe.sh --self-test``) fails
when the two windows differ. Its self-test runs a copy of the bench whose lag is
one cycle short, which must fail. Both passed on commit 1caa3b7.

The rules that the Batken-TPR specification takes from the SRAM datasheet
(section Test for the idle cycles around ``BIST_EN``, sections Tiles and banks
and Memories and wrappers for the two ports of a bank and ``DLY``) hold at the
macro pins, where the bench cannot look and the kit's behavioural model does not
check them. The probe ``tb/macro_probe.sv`` is bound into every SRAM wrapper and
checks them at each macro on every clock edge, with an ``$error`` for each
violation and a count per macro at the end. The CI step ``ci-macro-pins``
(``tools/macro_probe.sh --self-test``) runs it on every run of the design
file and requires ``BENCH PASS`` and no violation. On commit ae36ce2 every
run was clean, with 114 changes of ``BIST_EN`` (counted per macro port) in
``+test=mbist`` and 38 in ``+test=reset_test``, and the self-test caught
survivor 106 (105 in release 1.0) as listed under Mutants.

Own checks and CI
-----------------

The scripts under ``checks/`` measure the targets that the sign-off command does
not: utilization (``utilization.py``), supply EM at 1.25 times the sign-off
currents of the 133 MHz grade against 60% of the LEF limits (``em_check.py``,
whose line names the run and its frequency), the width and current of the
core clock trunk at 133.3 MHz (``clock_trunk.py``), that the table macros' inputs come
from flops without asynchronous reset (``table_inputs.py``), the floorplan
against its settings (``floorplan_check.py``), the hand-off views
(``views_check.py``), the clock gates and the flops behind them
(``clock_gates.py``, which also requires ``scan_en`` on every inferred gate)
and the spare field (``spares_check.py``, which after a metal-only change
takes the list of spares that the change took, requires each of them in use
and holds every other spare to its ties). ``tools/xcheck.sh`` runs the short four-state simulation
in which no control output may be unknown after reset, on the RTL and on a
netlist, and ``tools/scan_shift.sh`` shifts through all eight stitched chains.
``checks/recommended_rules.py`` (``make check-recommended``, one of ``make
checks``) runs the kit's DRC rules that its deck runs only with its
recommended switch on, which the sign-off's DRC leaves out, on the filled GDS
as delivered: the kit's tables that hold them (``mim``, ``npnsubstratetie``,
``pad`` and ``topmetal2``, found in the kit's decks at each run) through the
kit's ``run_drc.py``, and TM2.bR as the kit states it (5 um beside a
TopMetal2 line wider than 5 um over a run of more than 50 um) in an own
KLayout script, ``checks/tm2_wide_space.drc``. The own script is needed
because the deck takes that space from each line to the wide parts as a
second layer, which reports nothing between two lines that are both wide;
any marker of either fails the check. On release 3.0's filled GDS of each
level, whose TopMetal2 pairs stood 4 um apart, the check finds 17 TM2.bR
markers, one along each pair, all from the own script.
Bad inputs in ``tests/cases/`` show the clock trunk, EM (also with a sign-off
report that gives no period), scan shift, view, clock gate, spare (also with
a list of taken spares), recommended rule (a GDS of four TopMetal2 pairs
that ``tests/cases/recommended/make_case.py`` writes, of which one breaks
TM2.bR) and power report checks failing. The CI step
``ci-grades`` requires ``design_133.json`` to be ``design.json`` with the core
clock at 7.5 ns, and must find the stale case in ``tests/cases/grades``
different.

The patched netlist of release 1.2 is proved by the sign-off's own ``equiv``
(against the synthesis of the changed RTL) and ``rtl`` (against the RTL)
checks, and its bench runs, ``+test=tlast`` among them, pass on it in the
sign-off's ``gatesim``. The project's own equivalence job (``make
equivalence``) proves the placed netlist of the changed RTL in CI. On the
patched netlist it ended inconclusive within its 1,800 s budget, with no
relation found for most registers, both with the hints of the new synthesis
and with those of release 1.1's. The patched netlist follows neither
synthesis alone, and its two new registers keep their spare names.

Release 2.1 adds the fill to release 2.0's GDS and leaves the database as it
was. The sign-off's drc check runs the kit's density rules on the filled GDS,
and its frozen check holds every item of release 2.0's DEF. The sign-off's
extraction does not read the fill (``make fill-probe`` shows it), so
``make signoff`` ends with the fill checks: our own density report
(``flow/density.py``), the extraction of the filled layout
(``flow/fill_parasitics.py``, whose unfilled SPEFs must equal the sign-off's
net for net), the timing of every endpoint in every mode, corner and grade on
it (``flow/fill_timing.py``, whose sessions on the sign-off's SPEFs must first
reproduce the sign-off's slack items), and the peak power with the fill's
switching power added net by net (``flow/fill_power.py``). Bad inputs in
``tests/cases/fill``, ``fill_rc``, ``fill_sta`` and ``fill_probe`` show each
of them failing, in the CI step ``ci-fill``. The extraction rules couple no
fill piece to a signal wire, so the figures count the fill as grounded, which
bounds the floating fill from above.

Release 2.0's netlist comes from the whole flow again. The sign-off's
``equiv`` check proves the routed netlist equal to its synthesis in both
grades' runs. Its ``rtl`` check matches it to the RTL, with 258 of 18,984
compare points left to 20,000 random cycles, which the check reports as not
a full proof. The points it names are products of lane 1's geometry unit. The project's
equivalence job proves the placed netlist in CI, and passed on commit
ecf4f39.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - CI step
     - What it runs
   * - ``ci-model``
     - ``tests/test_model.py``
   * - ``ci-grades``
     - The 133 MHz grade's design file against ``design.json``, with its
       stale case
   * - ``ci-bench``
     - The sign-off checks lock, design and bench of both grades
   * - ``ci-peak-window``
     - The peak-window probe with its self-test
   * - ``ci-macro-pins``
     - The SRAM pin probe on every run, with its self-test on survivor 106
   * - ``ci-macro-access``
     - The macro access count of the peak run at both levels, with its
       self-test
   * - ``ci-macro-mw``
     - The added macro power of each configuration against the count, and
       its bad cases
   * - ``ci-bist-faults``
     - A stuck read bit in each macro in turn, and the core reset sweep over
       the capture of ``MBIST_STATUS``, at both levels
   * - ``ci-bounds``
     - The interface bounds probe in every bench run at both levels and
       grades and in the back-to-back and BIST stop benches, which sweep
       the phase of ``hclk`` and ``tck`` against ``core_clk``, with its bad
       cases
   * - ``ci-mutants``
     - The sign-off mutants check of the specification's grade, after
       ``ci-bench``
   * - ``ci-lanes1``
     - Five bench runs on the one-lane copy
   * - ``ci-place``
     - The flow through global placement
   * - ``ci-equivalence``
     - The placed netlist proved equal to the RTL
   * - ``ci-early``
     - The sign-off early checks of the 133 MHz grade on the placed DEF
   * - ``ci-floorplan``
     - The floorplan check on the placed DEF
   * - ``ci-checks``
     - The own checks on the placed design and their bad cases
   * - ``ci-fill``
     - The bad cases of the density report, the fill extraction, the fill
       timing and power, and the fill probe
   * - ``ci-bench-1l`` to ``ci-checks-1l``
     - The bench, mutants, placement, equivalence, early, floorplan and own
       checks of the derivative, on ``design_1l.json``

Every step runs even after another has failed, and any failure fails CI.

Mutants
-------

The sign-off draws 30 mutants over all modules and 20 more in control logic.
Each inverts or sticks one bit of an operator, condition, constant or register,
or drops a reset, and every run is repeated against it. A mutant is caught
when a run fails or hangs. The bar is 26 of 30 and 14 of 20. A mutant that a
proof shows to change no output is replaced.

The draw follows the RTL, so the read-data enables of release 1.1 changed it.
The whole sign-off with ``--record`` on commit 3b3080b caught 27 of 30 (90%)
and 18 of 20 (90%), and set aside 16 mutants by rule (each changes only a
RAM's idle pins, unused reads, the order of words or scan mode) and drew
others in their place. The survivors are 8, 14 and 20 of the
first draw and 104 and 106 of the control draw. With ``+test=tlast`` added,
the check on commit f48627c caught 27 of 30 and 18 of 20 again, with the same
survivors. No mutant of that draw lies in the ``TLAST_ERR`` logic, which the
faulty copies under Testbench cover instead.

Release 1.0's run on commit 1caa3b7 caught 27 of 30 and 19 of 20. Its
survivors 12, 18 and 105 are 14, 20 and 106 of the new draw, and its survivor
13 was not drawn again. For the release 1.0 survivors we applied each by hand
to a copy of the RTL and ran the ten runs with a trace of every handshake on
both streams, every AHB response and ``tdo``, and the traces matched those of
the RTL cycle for cycle. Survivors 8 and 104 are new. They stick the enable of
a read data register, which only decides whether the register loads a word
that nobody reads, so they change the clock gates' activity and no value at a
port or at the BIST's compare. We did not run them by hand.

.. list-table::
   :header-rows: 1
   :widths: 6 22 42 30

   * - No.
     - Change
     - What we tried
     - Why it stays
   * - 8
     - Bank wrapper: the BIST write enable of port B reads as 0 in the read
       flag (``~b_bist_wen`` stuck at 1), so ``b_dout_q`` also loads after a
       BIST write of port B.
     - The BIST compares port B's read data only in the cycle after a read,
       and every other reader takes it only after a functional read.
     - It changes when the register's gate opens, which costs power only.
   * - 14
     - Coefficient reader: lane 1 always wins when both lanes wait
       (``!waiting[0]`` stuck at 1).
     - The order matters only where both lanes wait for their current set and
       lane 1 was served last, as after ``RUN`` is set while the slots drain.
       Elsewhere the set being fetched is not needed for another 16 rays. We
       swept that case over 30 variants (0 to 200 cycles between the sink's
       release and ``RUN``, 4, 5 and 16 planes). In 3 of them beats left up to
       24 cycles earlier or later, with the same data in the same order. We
       added the case to ``+test=ahb``, where the mutant moves 475 of its 1,024
       beats by up to 20 cycles.
     - The Batken-TPR interface (section Where requests meet) leaves this
       order free, so only a check of the exact cycle of each beat would catch
       it, and that check would reject a design that meets the interface.
   * - 20
     - Lane 1's clock gate held open.
     - Every register of the lane that holds state is loaded only while the
       gate's enable is set (a run start or pending run, a full slot, a set to
       fetch, work in flight, reset). The two credit flags only reach their
       idle value of 1 sooner after reset. The other extra edges load pipeline
       data that is read with its valid bit.
     - It costs power only. No port can differ.
   * - 104
     - Odd channel table: the read flag stuck at 1, so ``dout_q`` loads in
       every cycle.
     - The macro holds its read data between reads, so the register takes the
       same word again.
     - It costs power only. No port can differ.
   * - 106
     - BIST enable of port B of the banks (``bank_b_men``) stuck at 1.
     - Port B then repeats port A's accesses in the port A phase and runs the
       march in the table phases, and every bank ends at 0 as before. The
       banks are written before a lane reads them. With the mutant applied to
       a copy of the RTL, the pin probe found per bank ``BIST_EN`` of port B
       changing next to an enabled access 6 times in ``+test=mbist`` and 2 in
       ``+test=reset_test``, and port B writing the word that port A writes
       2,854 and 208 times. Both runs still end in ``BENCH PASS``.
     - The sign-off mutant check still counts it as a survivor, because its
       bench may not look inside the block and the kit's behavioural model
       ignores both rules. The CI step ``ci-macro-pins`` catches it.

The case of ``RUN`` set while every slot is full still adds a check. A copy of
the RTL in which a lane applies a new run at once, instead of at its next tile
boundary, passed all ten runs before the case and fails ``+test=ahb`` with it.

One-lane derivative
-------------------

One testbench checks both levels. ``design_1l.json`` names the top
``batken_tpr_1l`` with its sources, the modules in ``rtl_1l/`` and those that
it shares in ``rtl/``, and the same bench top, files and runs as
``design.json``. Its bench defines select the design under test
(``TPR_DUT``) and give the expected IDCODE (``TPR_IDCODE``, 0x2B7E_1001), the
expected ``CONFIG`` word (``TPR_CONFIG``, 0x0000_0211), the revision
(``TPR_REVISION``, 2) and the bank count of the ``MBIST_STATUS`` layout
(``TPR_BANKS``, 4). Without these defines the bench checks the first
revision of the two-lane block. On either level the bench sets no parameter
of the top and does not look inside it.

The derivative sends the beats of the two-lane RTL built with ``LANES = 1``.
The case runs therefore compare its output with the one-lane expected beats of
the locked cases, the files that ``tools/bench_lanes1.sh`` uses for the
one-lane copy.

Most runs are the same on both levels. These differ on the derivative:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks on the derivative
   * - ``+test=peak``
     - A case of its own in ``tests/cases/peak_1l``, written by
       ``model/make_cases.py``, with 8 planes and every ray on an odd row. The
       window follows the derivative's rule in the Batken-TPR specification,
       section One-lane derivative, and must last at least 1,000 cycles. The
       run prints the window's ends and the share of rays on odd rows.
   * - ``+test=mbist``
     - The derivative's IDCODE and the 10-bit ``MBIST_STATUS``. The
       fault-free run must end with every fail bit at 0. A fault is also
       planted from outside the bench in each of the seven macros in turn,
       and the run, told the macro's index with ``+bist_fault=N`` (0 to 3
       for the banks, 4 and 5 for the even and odd table, 6 for the
       coefficient table), must find its fail bit set and no other.
   * - ``+test=ahb``
     - ``CONFIG`` reads the derivative's value and ignores writes.
   * - ``+test=reset_test``
     - The derivative's IDCODE after a test reset.

The peak probe is bound into the derivative for the peak run as into the
two-lane block. It takes the grant from ``u_bank_reader``, finds the window
from it and the writer's pop, and measures the lag from the grant of a beat's
later ray to the beat. ``tools/peak_probe.sh`` fails when the probe's window
and the bench's differ. The sign-off configuration
``signoff/batken_tpr_1l.toml`` runs every bench run on the derivative's RTL and
netlists at 8.68 ns, and its power check averages over the peak window.

The sign-off's mutant check draws its own mutants from the derivative's RTL.
On the current sources, with the mends, the sign-off's run with
``--record`` on ``bb193be`` caught 28 of 30 and 18 of 20, with line and branch
coverage of 98.8% and 98.6%. The whole run with ``--record`` on the
derivative's fixed outline, on the first revision, caught 28 of 30 (93%) and
18 of 20 (90%), with line and branch coverage of 98.8% and 98.6%. Its four
survivors match survivors of the two-lane block or change no port:

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - No.
     - Change
     - Why it stays
   * - 4
     - Bank wrapper: ``~b_bist_wen`` read as 1 in the read flag, so ``b_dout_q``
       also loads after a BIST write of port B (survivor 8 of the two-lane
       block).
     - The BIST compares port B's data only in the cycle after a read. It
       costs power only.
   * - 5
     - Lane sequencer: ``odd_men`` loses its reset.
     - The register is loaded in every cycle, so the lost reset only keeps the
       odd table enabled while the core is held in reset, when the table's
       read data register is cleared and every AHB access ends in ERROR. The
       first edge after the reset clears it. No port can differ.
   * - 107
     - Odd channel table: the read flag stuck at 1, so ``dout_q`` loads in
       every cycle (survivor 104 of the two-lane block).
     - The macro holds its read data between reads. It costs power only.
   * - 109
     - BIST enable of port B of the banks stuck at 1 (survivor 106 of the
       two-lane block).
     - The sign-off's bench cannot see the macro pins. ``ci-macro-pins`` runs
       the pin probe on the derivative with this mutant applied and fails it.

Revision 2
----------

The bench takes the revision from the design file. ``design_1l.json`` adds
``TPR_REVISION=2`` with the IDCODE and ``CONFIG`` of revision 2, and the
block's design files give revision 3 (section Revision 3). A design file
without a revision gives the first, and ``STATUS[4]`` and ``CONFIG[11:8]``
must then read 0. At start the bench checks that the IDCODE's version field
and ``CONFIG.REVISION`` from the defines agree with the revision.

Release 3.1 made revision 2 as a metal-only patch, and its design files
(``design_r2.json``, ``design_133_r2.json``, ``design_1l_r2.json``) list the
patched copy of release 3.0's RTL. They stay in the tree with the patch and
run at commit ``f869b0c``. The build and CI no longer read them, and CI runs
no bench on the first revision.

The bench keeps a model of ``OUT_WAIT`` from the ports alone: a cycle with a
beat on offer and ``bp_tready`` low sets it from two cycles later, a write of 1
to bit 4 and a core reset clear it, and a set wins. Every STATUS read that ends
OKAY is checked against it, and where a change falls inside the access's time
window either value is taken. The runs add these cases:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks of ``OUT_WAIT``
   * - ``+test=helical``, ``+test=peak``
     - The sink is always ready, no beat waits, and the bit reads 0 at the end.
   * - ``+test=rows``
     - ``bp_tready`` falls only while no beat is offered, so the bit stays 0.
   * - ``+test=backpressure``
     - Set after the random stalls; kept by a write of 0 and by writes to the
       other bits; cleared with nothing held; set by one beat held for one
       cycle; then a long hold, read while held, a clear written while the beat
       is held over the whole write (the bit stays 1), and a last clear.
   * - ``+test=ahb``
     - ``CONFIG.REVISION``; a write of 1 to bits 1 and 3 while a beat waits
       keeps the bit; a clear after the drain reads 0x0000_0001.
   * - ``+test=reset_core``
     - Set in mid-traffic and cleared by a core reset; a second reset withdraws
       a held beat, and a STATUS read in the first cycle after the release ends
       ERROR or reads 0x0000_0001.
   * - ``+test=tlast``
     - Two sweeps of 16 trials, as those of ``TLAST_ERR``, with a held beat in
       place of the error. Reads see the bit from one offset on, and a write of
       1 to bit 4 must change at the same offset, which holds only where the set
       wins. On this RTL they change at offset 8, one later than ``TLAST_ERR``,
       as the wait register adds a cycle.

IDCODE is read through the TAP in ``+test=mbist`` and ``+test=reset_test``, and
``CONFIG`` in ``+test=ahb``. At release 3.1 the bench had eleven runs, which
took 0.5 to 0.8 s of simulation a configuration. All passed on the revision-2
and released design files of the three configurations, with the helical rate
(0.9181, and 0.9925 on the derivative) and peak window (1,271 cycles)
unchanged.

We applied one fault at a time to copies of the revision-2 RTL, at both
levels: a set without ``bp_tvalid`` (caught by ``backpressure``,
``reset_core`` and ``rows``), a clear that wins over the set (``tlast``
alone), no reset of the sticky bit or of the wait register (``reset_core``),
a clear by bit 3 instead of bit 4 (``backpressure``, ``tlast``, ``ahb``) and
``REVISION`` at 0 (every run).

Coverage and mutants on revision 2 at release 3.1, default draw: 98.8% of
lines (819 of 829) and 98.6% of branches (417 of 423) on ``batken_tpr`` with
27 of 30 and 18 of 20 mutants caught; 98.8% and 98.6% on ``batken_tpr_1l``
with 28 of 30 and 18 of 20. The survivors are those listed above for each
level. No mutant of the default draw lands in the new logic; a draw with
``--seed 2`` on the block also passed, and its survivors lie outside the
change.

The four-state bench now also reads STATUS after each reset phase, so a
register of the register file that keeps no reset shows as an unknown read.
``tools/xcheck.sh --self-test`` (in ``checks-cases``) runs it on two copies of
the RTL, one without the reset of ``bp_tvalid`` and one without that of
``FRAME_ERR``, and both must fail. The scan-shift run reads the chains of the
level's layout, in which the flow stitched revision 2's two registers like
every other flop.

Revision 3
----------

Revision 3 of ``batken_tpr`` keeps the function of revision 2 and changes
registers, clock gates and the rest states of the macro pins inside the
block (Batken-TPR specification, section Revision 3). We verify it at the
ports as before, and the probes look at the macro pins, where most of the
changes act.

``design.json`` and ``design_133.json`` list revision 3's RTL in ``rtl/``
and define ``TPR_REVISION=3`` with the IDCODE 0x3B7E_0001 and ``CONFIG``
0x0000_0302. The locked bench takes revision 3 as it takes revision 2, with
every ``OUT_WAIT`` case, and at start both values must give revision 3.
``ci-bench`` runs the lock, design and bench checks of each grade on
revision 3, and ``ci-bench-1l`` those of the derivative on revision 2. The
expected beats come from the model and the bench's own arithmetic, the same
for every revision. Until commit dffbf1c CI also ran the design and bench
checks of each grade on revision 2 of the block, and a pass on both showed
the same function at the ports.

CI on the release commit ``f869b0c`` passed ``ci-bench``. All eleven runs
passed at both grades on revision 3 and on revision 2, each with a helical
rate of 0.9181 rays per lane per cycle and a peak window of 1,271 cycles.
Release 4.0's release run gave the same figures in the sign-off's bench at
both grades, and its ``gatesim`` passed the eleven runs on the synthesized
and the final netlist.

On the same commit ``ci-lanes1`` failed all eight runs, because
``tools/bench_lanes1.sh`` still expected the first revision's ``CONFIG``
from the one-lane copy, which reads 0x0000_0301 on revision 3. The script
was then changed to take the identification from the design file, and
``+test=rows`` passed with it at both grades.
CI passed as a whole on ``d1b8d19``, after both mended scripts, in 546 s.

Probes
~~~~~~

Each probe runs on the level's design file, so on revision 3 for the block,
and on ``design_1l.json`` for the derivative, with its self-test.

- The macro pin probe (``ci-macro-pins``) holds the datasheet's rules at
  every macro pin in every run. The BIST write enable at rest, the table
  ``A_WEN`` that now follows ``A_MEN``, and the port A registers split by
  view all act at these pins.
- The peak window probe (``ci-peak-window``) finds the window from the
  crossbar's grants and the writer's pop and must agree with the bench. It
  shows that the lags the bench relies on, one cycle from the input port to
  the writer and 11 cycles from grant to beat, hold with the skid buffer and
  the tile tags behind their own clock gates.
- The BIST fault runs (``ci-bist-faults``) plant a stuck read bit in each
  macro in turn and require its own fail bit alone. The BIST write enable
  now rises only inside the march, so these runs show that the march still
  writes every macro. One more run a level plants the fault in bank 0 and
  sweeps a core reset over the capture of ``MBIST_STATUS``
  (``+bist_reset_sweep``, section Testbench).
- The macro access count (``ci-macro-access``) counts the peak window's
  accesses at every macro's pins. Every ray must read four bank words, one
  beat a cycle must be written into the banks of one view, and every ray must
  read one channel table word. Its self-test must fail a window that reads
  three bank words in one edge. The count also gives the power that the
  sign-off's pricing leaves out of each macro, which the check below uses.

The probes on revision 3, in CI on ``f869b0c``:

- ``ci-peak-window`` passed. The probe's window equals the bench's at both
  grades (1,271 cycles, 11 cycles from grant to beat for every beat), and
  the self-test's bench one cycle short failed.
- ``ci-macro-pins`` passed every run of the block at both grades with
  ``BENCH PASS`` and no violation. ``BIST_EN`` changed 114 times (counted
  per macro port) in ``+test=mbist`` and 38 times in ``+test=reset_test``,
  as on revision 2, never next to an access and in no other run. The
  self-test caught the banks' port B BIST enable held at 1 in both runs
  (22,880 and 1,680 violations). The step failed on the derivative's
  self-test, whose mutant copy left unchanged the sources that make then took
  from release 3.0's commit. The probe script was changed afterwards to
  take every source by its name.
- ``ci-bist-faults`` passed. A stuck read bit in each of the 19 BIST ports
  of the block, and in each of the 11 of the derivative, set the fail bit of
  its own macro alone, and the self-tests of both levels failed.
- ``ci-macro-access`` passed. Every ray of the peak window read four bank
  words, each bank was written in half of the cycles, each channel table
  was read in every cycle and the coefficient table in 0.124 of them. The
  self-test's window of 15 bank reads for 4 rays failed.

Interface bounds
~~~~~~~~~~~~~~~~

The interface and the specification state three bounds in cycles, which the
bench cannot time from the ports alone. The probe ``tb/bounds_probe.sv`` is
bound into the top of either level and times them from the design's own
signals:

- An AHB transfer ends within 12 ``hclk`` cycles of the edge of its address
  phase, also when it follows another at once, and within 14 when a core
  reset ends it in ERROR (Batken-TPR interface, section AHB-Lite slave). The
  count runs to the edge at which ``ahb_hreadyout`` is 1, the second cycle of
  an ERROR response. Only transfers at the rated clocks are timed, so those
  of ``+test=reset_fabric`` on its 100 ns core clock are left out, as are
  transfers that a fabric reset abandons.
- ``STATUS.IDLE`` rises within one core cycle after the last beat of the
  last tile begun has left (Batken-TPR specification, section Run and
  idle). The probe takes a last beat to be that one when every tile that the
  writer has filled has been sent and no tile is begun in the next cycle.
- ``STATUS.BIST_ACTIVE`` falls within 9 core cycles of the rising ``tck``
  edge that leaves Update-DR with the start bit cleared, or of ``trst_n``
  falling (Batken-TPR interface, section Test access port).

A value past its bound stops the run with ``$fatal``. Every run ends with
one line a bound giving its events and largest value, and with the first
event of each largest value (its time, its phase after the last
``core_clk`` edge and its transfer) and every phase at which that value was
seen. ``make check-bounds`` runs the probe in every bench run of
``design.json`` at 8.68 and 7.5 ns and of ``design_1l.json`` at 8.68 ns. The
bench runs each clock at one fixed phase and never starts an AHB transfer in
the cycle that ends the one before, so two short benches of its own follow:

- ``tb/tb_ahb_back_to_back.sv`` runs 200 random sequences of two to eight
  accesses and 160 trials with a core reset moved in 3.3 ns steps across
  three back-to-back reads. It then sweeps the phase of ``hclk``. While the
  bus is idle it stops ``hclk`` and starts it again 0 to one core period
  after a ``core_clk`` edge in 20 ps steps, which lands on every coincidence
  of the two clocks' edges (every 40 ps at 8.68 ns, every 2.5 ns at 7.5 ns)
  and halfway between. At each step every ordered pair of eight access kinds
  runs back to back: register read, register write, low and high half of a
  table write, table read, a size or alignment ERROR, an unmapped address
  and a high half without its staged low half. At each step 46 trials also
  hold ``core_rst_n`` low for 80 ns from 2.5 to 227.5 ns after the address
  phase of a table read that follows a register read at once.
- ``tb/tb_bist_stop.sv`` starts a March C- run through the TAP and stops it
  at each 20 ps step of the core period, once by the Update-DR edge that
  clears the start bit and once by ``trst_n`` falling at that phase. For the
  first, ``tck`` is held low in Update-DR and started again at the phase
  after a ``core_clk`` edge. Late stops follow, one in each March phase and
  one in every cycle across the end of a run. After each stop
  MBIST_STATUS must show the run stopped and ``STATUS.BIST_ACTIVE`` must read
  0 over AHB.

A run also fails when it gives no event of a bound that it is there to
exercise: every run the AHB transfer, ``+test=reset_core``,
``+test=corner_cases`` and the back-to-back bench the core reset, the seven
runs that send tiles and drain them the IDLE bound, ``+test=mbist`` the
cleared start bit, ``+test=reset_test`` the test reset and the BIST stop
bench both stops.

.. table:: Largest value and events of each bound, on commit 685f7f5

   ==========================  =====  ===============  ===============  ===============
   Bound                       Limit  Block, 8.68 ns   Block, 7.5 ns    Derivative
   ==========================  =====  ===============  ===============  ===============
   AHB transfer                12     10 (160,670)     10 (141,815)     10 (160,638)
   of these back to back       12     10 (107,413)     10 (95,049)      10 (107,413)
   AHB ERROR by a core reset   14     11 (11,950)      11 (8,287)       11 (11,949)
   IDLE after the last beat    1      1 (46)           1 (46)           1 (46)
   BIST_ACTIVE, start cleared  9      8 (452)          8 (393)          8 (452)
   BIST_ACTIVE, ``trst_n``     9      8 (435)          8 (376)          8 (435)
   ==========================  =====  ===============  ===============  ===============

.. table:: Phase of the largest values after the last ``core_clk`` edge, on commit 685f7f5

   ==========================  ===============================  ==============  ===========================================
   Bound                       8.68 ns (block and derivative)   7.5 ns          Edge whose phase is given
   ==========================  ===============================  ==============  ===========================================
   AHB transfer, back to back  0 and 2.64 to 8.66 ns            0 only          ``hclk``, address phase of a table read
   AHB ERROR by a core reset   0 and 2.64 to 8.66 ns            0 only          ``hclk``, address phase of a table read
   BIST_ACTIVE, start cleared  every step, 0 to 8.66 ns         0 to 7.48 ns    ``tck``, leaving Update-DR
   BIST_ACTIVE, ``trst_n``     every step, 0 to 8.66 ns         0 to 7.48 ns    ``trst_n`` falling
   ==========================  ===============================  ==============  ===========================================

Only the IDLE bound is reached, and no bound is exceeded. The longest
transfer is a table read that follows a bridged transfer that ended OKAY.
The fabric side waits for the last acknowledge to fall and cross into
``hclk`` before it raises the request, the request crosses into
``core_clk``, the core acknowledges the read seven cycles after the first
synchronizer flop takes the request, and the acknowledge crosses back. This
takes 10 ``hclk`` cycles at both grades, two under the bound. At 8.68 ns it
happens over most of the period. At 7.5 ns it happens only when the address
phase coincides with a ``core_clk`` edge, so that each synchronizer samples
its input as it changes and takes the next edge. The fixed phase of the
bench runs never met that case, and 9 was the largest value at 7.5 ns before
the sweep. A core reset that falls just before the fabric side would take
that acknowledge (122.5 ns after the address phase in the first such trial)
ends the transfer in ERROR one cycle later, at 11, three under its bound.
The BIST stop takes 8 cycles at every phase and wherever it meets the March,
two in the start synchronizer and six in the controller's drain, leave and
quiet states. Only a stop that meets the end of a run sees ``BIST_ACTIVE``
fall sooner. The simulator's synchronizers always take two edges, so no run
shows the extra cycle that a metastable first flop can add in silicon.

``make bounds-cases`` runs the cases in ``tests/cases/bounds``, and each
must fail on its own bound. Every bound is tightened to one below the
largest value above, which for IDLE is one cycle below the stated bound, on
the run that gives it. Two of them run at 7.5 ns on ``design_133.json``
(the back-to-back bound at 9 and the reset bound at 10), where the largest
values occur only at the coincident phase, so they fail only if the sweep
reaches it. Three patches plant a delay in a copy of the RTL: ``IDLE``
registered once more (2 cycles, at both levels), a four-flop BIST start
synchronizer (10 cycles, by the start bit and by ``trst_n``, and on the
derivative also in the BIST stop bench) and a four-flop acknowledge
synchronizer in the AHB slave (past 12 cycles back to back). On commit
685f7f5 all fifteen failed on their bound, and ``make ci-bounds``, which
runs the check and the cases, took 60 s on four cores from an empty build
folder (23 s before the sweeps).

Added macro power
~~~~~~~~~~~~~~~~~

Each configuration adds to every macro instance the power that the
sign-off's pricing of independent enables leaves out of its counted
accesses (``[power] macro_mw``). Revision 3 changes the pin states, so these
values are counted again for it at each grade.

``checks/macro_mw.py`` reads a configuration with its included files, finds
its design file and the core period of its power mode, and compares every
``macro_mw`` value with the count of that design file's peak window at that
period. It fails on:

- a value more than 0.01 mW from the count,
- a counted macro without a value, unless its count rounds to 0.00 mW,
- a value for a macro that the design does not have,
- a count of another design file or at another period,
- a count that is missing, failed or has no ``FIGURE macro_mw`` line.

``make check-macro-mw`` counts and checks the three configurations:
``batken_tpr`` and ``batken_tpr_133`` on revision 3 at 8.68 and 7.5 ns, and
``batken_tpr_1l`` on revision 2 (``design_1l.json``) at 8.68 ns. ``make
macro-mw-cases`` runs the check on the cases in ``tests/cases/macro_mw``
against a count of ``design_1l.json``, and each must fail for its own reason:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Fault
   * - ``wrong_value.toml``
     - The coefficient table 0.10 mW above the count
   * - ``missing_macro.toml``
     - No value for the channel tables
   * - ``other_grade.toml``
     - A power mode at 7.5 ns against a count at 8.68 ns
   * - ``signoff/batken_tpr_1l.toml``
     - The right values without a count

CI runs both in ``ci-macro-mw``. The folder ``power_window`` holds a peak
window whose accesses were counted from another start than the power
report's, which the power summary must refuse (``make power-cases``).

The check on revision 3 passed on all three configurations in CI on
``f869b0c``, and each case failed for its own reason. The counts below are
those of that commit and match those of ``make power-figures`` in release
4.0's release run. With the mends and the derivative's sources in
``rtl_1l/``, ``make check-macro-mw`` and ``make macro-mw-cases`` passed again
on commit dffbf1c with the same values.

.. table:: Added macro power an instance in mW, value and count

   ============================  ===========  ===============  ===============  ===============
   Configuration                 Design file  Banks            Coefficient      Channel tables
   ============================  ===========  ===============  ===============  ===============
   ``batken_tpr``, 8.68 ns       revision 3   0.66 (0.6603)    0.49 (0.4922)    none (0.0000)
   ``batken_tpr_133``, 7.5 ns    revision 3   0.76 (0.7642)    0.57 (0.5696)    none (0.0000)
   ``batken_tpr_1l``, 8.68 ns    revision 2   1.20 (1.2032)    0.14 (0.1354)    1.98 (1.9743)
   ============================  ===========  ===============  ===============  ===============

On revision 3 the channel tables carry no value. Their enable is high in
every cycle of the window and they are never written there, so the pricing
of independent pins leaves nothing out.

Equivalence
~~~~~~~~~~~

The sign-off proves revision 3's netlists at both grades with its ``equiv``
check (the routed netlist against its synthesis) and its ``rtl`` check
(against the RTL), and CI's equivalence job proves the placed netlist. No
proof ties revision 3's RTL to revision 2's. The port A registers split by
view, like the other registers that revision 3 replaces, hold other state
than revision 2's, so the two revisions were compared at the ports, by the
bench on both, until commit dffbf1c.

Equivalence on revision 3, in release 4.0's release run: the ``equiv``
check passed at both grades, with 103 of 103 outputs, every one of the 5,622
registers' next states, clocks and resets, and 2,318 of 2,318 macro inputs
proved equal to the synthesized netlist. The ``rtl`` check passed with the
same outputs, clocks, resets and macro inputs proved equal to the RTL, and
5,345 of the 5,622 next states. It left 277 of 19,287 compare points to
20,000 random cycles at both grades (258 at 8.68 ns in our development run of
revision 3), and found no difference in 64 random runs. The points are the
products of both lanes' geometry and interpolation multipliers and one bit
of a result FIFO's head. CI's equivalence job proved the placed netlist
equal to the RTL on ``f869b0c``. On the new layouts with the mends, the
``rtl`` check leaves 274 compare points to random cycles on the block
and 129 on the derivative (run with ``--record`` on ``bb193be``).

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

The sign-off draws its mutants from the RTL of the design file that a
configuration runs, so ``ci-mutants`` now draws from revision 3.

Coverage on revision 3, in release 4.0's release run at both grades, was
98.8% of lines (818 of 828) and 98.6% of branches (421 of 427). On the
current RTL, with the mends, it is 98.8% of lines and 98.6% of branches at
8.68 ns and 99.0% and 98.8% at 7.5 ns (run with ``--record`` on ``bb193be``).

The draw follows the text of each expression, so revision 3's new and
changed lines drew a new set. In release 4.0 the first draw caught 25 of 30
against the bar of 26, and one more mutant of it was proved equivalent and
replaced. The control draw caught 18 of 20 against 14. The mutants check
therefore failed, and each block configuration ended SIGNOFF FAIL on it
alone, with its row in ``signoff/pending`` starting with ``tool:``.
``ci-mutants`` on ``f869b0c`` drew the same set with the same verdicts. A run
of the check alone with the sign-off's ``patience`` raised to 4 also caught
25 of 30, since its proofs stop at a count of frames and not at a time. The
two proofs named below, ``make mutant-proof`` and ``make coef-order``, were
added after the release commit. The mends changed lines of the register
file, the TAP, the BIST controller and the top, so the draw on the current
RTL can differ from release 4.0's. It drew the same five survivors of 30
(25 caught) and caught 18 of 20 in the run with ``--record`` on ``bb193be``,
at both grades.

Survivors 105 and 107 of the control draw are 104 and 106 of revision 2's
draw (the odd table's read flag and the banks' port B BIST enable, both
stuck at 1), and stay for the reasons given under Mutants. ``ci-macro-pins``
catches 107. The survivors of release 4.0's first draw:

.. list-table::
   :header-rows: 1
   :widths: 6 36 58

   * - No.
     - Change
     - Why it stays
   * - 8
     - Bank wrapper: ``b_bist_wen`` stuck at 0 in the BIST read flag, so in
       a BIST run ``b_dout_q`` of port B also loads after a BIST write.
     - The BIST compares that register only in the cycle after a read, when
       the read has loaded it again, so no output changes. The check's proof
       stopped undecided at its frame limit.
   * - 14
     - Coefficient reader: lane 1 always wins the table when both lanes wait
       (``!waiting[0]`` stuck at 1).
     - The order differs only when lane 1 was served last and both lanes
       then wait together. When they wait together with lane 0 served last,
       lane 1 wins in both designs. The locked bench's runs show no
       difference, and we did not trace whether they reach that state. It is
       a real difference under other inputs, so it is a gap of the locked
       bench. ``make coef-order`` proves that the reader serves the two
       lanes in turn, as the specification says, and finds a counterexample
       on this mutant at step 10. CI runs it in ``ci-mutants``, and it does
       not count in the sign-off's check.
   * - 15
     - Tag queue: the top bit of one entry of lane 0's six-entry weight
       queue inverted where it is stored.
     - The bit toggles on each of the five edges between its write and its
       read and is inverted again where it is read, so no output changes.
       ``make mutant-proof`` proves this by k-induction on the queue
       (``tests/cases/mutants``) and fails, as it must, for a queue of seven
       entries. CI runs it in ``ci-mutants``. The check's own proof stopped
       undecided.
   * - 19
     - Coefficient table wrapper: address bit 3 inverted at every access.
     - Every write and read of the table goes to the same other word, so
       the table returns what was written. The check sets this kind aside
       only when its analysis finishes, which it does not at this size.
   * - 21
     - Lane 0's clock gate held open.
     - Only power changes, as for survivor 20 of revision 2's draw. The
       check sets this kind aside, too, only when its analysis finishes.

Known weaknesses
----------------

- No run checks the cycle in which a beat leaves, apart from the full-rate
  bounds and the peak window of ``+test=peak``. The coefficient reader's order
  moved beats by up to 24 cycles in our sweep, although the interface says that
  it cannot be seen at the ports. That holds for the data and the order of the
  beats only.
- The rules on the macro pins are checked only by the pin probe in CI, on the
  RTL. The sign-off bench and its mutant check cannot see them, and no probe
  runs on a netlist. Two reads of one bank word in the same cycle are not
  flagged, since the datasheet says nothing on them.
- Table contents after a stopped BIST run are not checked, as the interface
  leaves them undefined.
- No run checks that a clock gate closes, so a gate held open shows only in
  the power figures.
- The set-against-clear sweeps of ``+test=tlast`` rest on a read and a write
  of STATUS acting in the same core cycle, which the bench cannot see. Were a
  read taken one cycle after a write, a correct block would fail there and a
  clear that wins for both bits would pass. A clear that wins for
  ``TLAST_ERR`` alone still fails against ``FRAME_ERR``.
- A beat 255 with ``fm_tuser`` and without ``fm_tlast`` is a misplaced
  ``fm_tuser`` and sets ``FRAME_ERR`` alone (specification, section Framing
  and resynchronization). No run sends that beat, so nothing checks that
  ``TLAST_ERR`` stays 0 on it.
- The cycle in which ``OUT_WAIT`` rises cannot be seen at the ports, since the
  core cycle in which an access acts crosses the bridge. The sweeps of
  ``+test=tlast`` show reads changing one offset later than for
  ``TLAST_ERR`` and rest on the same assumption that a read and a write of
  STATUS act in the same core cycle.
- The rest states of revision 3 (the BIST write enable at 0 outside a run,
  the table ``A_WEN`` at 0 between accesses, the bank pins that hold) change
  no port and break no rule of the pin probe. A fault that undoes one of
  them passes every bench run and probe, and can show only as a change of
  the counted macro power and of the power figures.
- ``+test=corner_cases`` rests in Pause-DR only with IDCODE selected, and it
  sweeps the table write against a core reset on one entry of the
  coefficient table alone. The channel tables' commit is not swept.
