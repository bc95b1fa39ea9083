Release 4.1
===========

Release 4.1 mends four faults of the RTL at both levels and lays both levels
out again from the whole flow. The block ``batken_tpr`` keeps revision 3's
function and identity (IDCODE 0x3B7E_0001, ``CONFIG`` 0x0000_0302), and the
one-lane derivative ``batken_tpr_1l`` keeps revision 2's (IDCODE
0x2B7E_1001, ``CONFIG`` 0x0000_0211). Both layouts drop into the released
place: ports, pin shapes, pin order, outline, supply taps and the top-metal
grid are release 3.0's, which releases 3.1 and 4.0 kept.

Faults and mends
----------------

All four were found in simulation at the ports of revision 3 and, except the
test-mode stream, of the derivative.

- A table write that ended in OKAY could be lost to a core reset. The
  register file answered a commit (the write of a table's high half) in the
  cycle in which the command arrived, while the write reaches the macro two
  core edges later, through its request registers and the table's enable
  register. A core reset in those two cycles dropped an acknowledged write.
  The commit's response now follows it down a two-stage pipe and leaves in
  the cycle whose closing edge writes the macro. Every other command takes
  effect at the edge that takes its response.
- With ``test_mode`` at 1 and ``scan_en`` at 0 the block did not work as in
  functional operation. The test enable of the RTL's clock gates was
  ``test_mode | scan_en``, so the tile writer's tag register, the input skid
  buffer's entries and the table staging register loaded in every cycle.
  Every gate now opens on ``scan_en`` alone.
- The TAP loaded ``tdo`` from the data register on the edge from Exit2-IR
  into Shift-IR, so the first bit after Pause-IR was wrong. The instruction
  path is now chosen by the state being entered.
- ``MBIST_STATUS`` read just after a core reset could show done with fail
  bits 0, because the reset cleared done and the fail bits in the core at
  once while the TAP's synchronized done stayed 1 for up to two ``tck``
  edges. The fail bits now have no reset; they clear when a run is accepted.

The bench gained ``+test=corner_cases`` (TAP pause states, the table write
swept against a core reset over 8 clock phases and 168 reset times, and
test mode with ``scan_en`` at 0 through table loads and two views), and the
BIST fault script a sweep of a core reset before the status capture after a
failing run. Each part failed on the RTL before its mend and passes after,
at both levels; the commit messages give the failing lines.

The derivative's sources now stand in ``rtl_1l/`` beside the modules that
it shares with ``rtl/``, so the mends of the shared modules (register file,
TAP) are made once. The revision 2 patch that made release 3.1 is no longer
part of the build or CI; its scripts stay in the tree and run at ``f869b0c``.

Layout rounds
-------------

Both levels went through the whole flow at ``NUM_CORES=8`` with the mended
RTL and the flow of release 4.0. A partial sign-off of each (every check but
coverage, mutants and record) found one miss at each level:

.. code-block:: text

   batken_tpr_1l   FAIL clocks  slew/func/typ_1p20V_25C: 162.93 ps (at most 150), u_lane_0.u_geometry.offset_1[15]$_DFF_P_/CLK; 8 of 3545 pins over
   batken_tpr_133  FAIL slack   hold/func/fast_1p32V_m40C: -0.008084 ns (at least 0), gen_lane_1.u_lane_1.u_result_fifo.read_pointer[1]$_DFFE_PP0P_/Q
                                to u_table_odd.dout_q[8]$_DFFE_PP_/SCD; 1 of 12919 endpoints miss

The derivative's eight pins hang on one leaf inverter of the lane's gated
tree, whose cluster ran 200 um from y = 760 to 960 um. The tree builder had
relaxed its aim for that tree as a whole (its estimate of the worst slew at
a register was 239 ps at the slow corner), because the lane's 1,100 flops
spread wider than in the block. ``CTS_CLUSTER_DIAMETER = 80`` bounds the span
of a leaf cluster on the derivative alone, and the estimate fell to 150 ps.

The block's miss is a scan hop from lane 1's result FIFO into the odd
channel table's read data register. The flow's extraction read it at +0.044
ns, the sign-off at -0.008 ns: the sign-off read the delay cell that balances
the capture branch 0.11 ns slower and the launching lane gate 0.08 ns slower.
In the flow's extraction 9 endpoints had under 0.05 ns of hold at the fast
corner and 59 under 0.08 ns. Hold is now repaired once more after detailed
routing on the extracted wires, with a margin of 0.08 ns, and only the
touched nets are routed again. On the block this took 59 hold buffers and on
the derivative one, with 0 router violations and the flow's setup slack
unchanged (+0.244 ns at 7.5 ns).

The second layouts passed every check that the partial runs made. A whole
run with ``--record`` on the development build of ``bb193be`` renewed
``runs/signoff.csv`` (commit ``2544156``).

Verdicts of the record run
--------------------------

.. code-block:: text

   SIGNOFF OPEN batken_tpr (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN batken_tpr_133 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
   PASS fill power: batken_tpr 80.568 mW with the fill (80.442 mW signed off), goal at most 82 mW
   PASS fill power: batken_tpr_133 93.164 mW with the fill (93.018 mW signed off), goal at most 94.9 mW
   PASS fill timing: 18 sessions, worst setup +0.0816 ns (batken_tpr_133 func slow_1p08V_125C), worst hold +0.0234 ns (batken_tpr scan_shift fast_1p32V_m40C)
   SIGNOFF PASS batken_tpr_1l: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS fill power: batken_tpr_1l 57.355 mW with the fill (57.277 mW signed off), goal at most 64 mW
   PASS fill timing: 9 sessions, worst setup +0.5827 ns (batken_tpr_1l func slow_1p08V_125C), worst hold +0.0593 ns (batken_tpr_1l func fast_1p32V_m40C)

The block's mutants check draws the same five survivors as in release 4.0
(25 of 30 against 26, control 18 of 20), so its rows stay in
``signoff/pending`` with their ``tool:`` reason. The derivative's draw on
its new sources caught 28 of 30 and 18 of 20.

Figures
-------

From the record run; the sign-off's figures are of the routed database, the
"with the fill" ones from the fill checks.

.. code-block:: text

                                   batken_tpr 8.68 ns   batken_tpr 7.5 ns   batken_tpr_1l
   setup slow / typ / fast (ns)    +1.281/+2.014/+2.306 +0.101/+0.834/+1.126 +0.609/+2.151/+2.385
   setup with the fill, slow (ns)  -                    +0.082               +0.583
   hold slow / typ / fast (ns)     +0.207/+0.124/+0.024 as at 8.68 ns       +0.253/+0.143/+0.059
   peak power (mW)                 80.44                93.02                57.28
   with the fill (mW)              80.57                93.16                57.36
   macros/registers/clock/logic    45.50/18.33/7.65/8.97 52.63/21.19/8.83/10.37 35.87/13.15/5.08/3.17
   static drop, worst rail         0.41% (VSS)          0.47% (VSS)          0.29% (VDD)
   EM worst / clock trunk worst    -                    49.4% / 56.6%        43.9% / 42.4%
   placed cells (spare field)      35,056 (560)         the same             20,336 (460)
   synthesized cells               25,719               the same             14,352
   utilization                     52.41%               the same             51.75%
   clock slew at the registers     107.6 ps typical     the same             99.9 ps typical
   coverage lines / branches       98.8% / 98.6%        99.0% / 98.8%        98.8% / 98.6%
   mutants all / control           25 of 30 / 18 of 20  25 of 30 / 18 of 20  28 of 30 / 18 of 20

Against release 4.0 the block's setup at 7.5 ns fell from +0.185 to +0.101
ns and its hold at the fast corner from +0.046 to +0.024 ns; its power is
within 0.01 mW. The trunk's worst piece is now a Metal1 pin access of 0.16
um on the root buffer at 56.6% of the derated limit, against 23.2% before,
within the bar. The derivative's peak power fell from 58.69 to 57.28 mW and
its setup from +1.073 to +0.609 ns at 8.68 ns, both with wide margins.

Release run
-----------

Release 4.1 is commit ``2544156``. The release run went from a fresh clone
with an empty build folder and an empty HOME, on this project's 15-core
machine, while CI ran on the same commit beside it for its first 12 minutes
(CI passed, 23 steps, 719 s):

.. code-block:: text

   make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release    74 min, both levels, exit 2 (mutants)
   make handoff NUM_CORES=8                             2 min, exit 2 (view values)
   make LEVEL=1l handoff NUM_CORES=8                    1 min, exit 2 (view values)
   make check-antenna-strict NUM_CORES=8                9 min, 0 markers in 31 rules
   make LEVEL=1l check-antenna-strict NUM_CORES=8       6 min, 0 markers in 31 rules
   make power-figures NUM_CORES=8                       4 min
   make LEVEL=1l power-figures NUM_CORES=8              2 min
   total                                                97 min

The block's DEF (sha256 ``831879c03be2...``) equals that of the development
build, and the record check passed against the records of the record run
(19 of 19 at each grade of the block, 20 of 20 on the derivative). The
verdicts are those of the record run, with the block's open mutants row
failing under ``--release``:

.. code-block:: text

   SIGNOFF FAIL batken_tpr (not signed off): 29 passed; failed: mutants; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL batken_tpr_133 (not signed off): 29 passed; failed: mutants; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS batken_tpr_1l: 30 passed; not applicable: lock, rebuilt, levels, faults

The ``lock`` check is not applicable in a clone outside the working
repository's folder; it passed in the record run.

The hand-off of each level stopped at its view value check, which requires
that no port of the timing models read better than the sign-off by more than
5 ps:

.. code-block:: text

   batken_tpr (both grades)  FAIL views values: 2 faults
     typ: scan_in[7] hold reads 0.2874 ns in the model and 0.2806 at sign-off, 6.8 ps better
     fast: scan_in[7] hold reads 0.1683 ns in the model and 0.1566 at sign-off, 11.6 ps better
   batken_tpr_1l             FAIL views values: 5 faults
     typ: tdi hold reads 0.3965 ns in the model and 0.3875 at sign-off, 8.9 ps better
     typ: tms hold reads 0.4656 ns in the model and 0.4567 at sign-off, 8.9 ps better
     fast: scan_in[7] hold reads 0.1436 ns in the model and 0.1367 at sign-off, 6.9 ps better
     fast: tdi hold reads 0.2385 ns in the model and 0.2245 at sign-off, 14.1 ps better
     fast: tms hold reads 0.2883 ns in the model and 0.2743 at sign-off, 14.0 ps better

All of them are hold arcs of inputs captured on ``tck``. The ``tck`` pin's
net carries 173 fF at the fast corner on the block and 245 fF on the
derivative, and the sign-off reads the port driver's delay into it at 0.103
to 0.114 ns and 0.109 to 0.135 ns there, where the model session's clock
report reads 0.040 to 0.045 ns and 0.057 to 0.064 ns. The check takes the
latter, so the capture clock arrives later at sign-off than the model
implies. Every other port check passes, and the models, abstracts, SPEFs and constraints were written,
but the manifest was not, so the hand-off is not complete. A buffer at the
``tck`` pin in the tree stage, which would shorten the net that the port
drives, was not tried in this release.

The power figures of the project's own runs (typical corner, not
sign-off), with each configuration's added macro power:

.. code-block:: text

                          idle      helical
   batken_tpr 8.68 ns     3.11 mW   61.41 mW
   batken_tpr 7.5 ns      3.57 mW   71.03 mW
   batken_tpr_1l          4.03 mW   39.45 mW

Not run
-------

- A measurement of the power of each mend alone; the mends add two
  flip-flops to the register file and remove the OR of the test enable.
- The bounds of the interface (AHB transfer, ``IDLE``, ``BIST_ACTIVE``) were
  measured in scratch benches that are not committed.
- The table commit's sweep covers the coefficient table; the channel tables'
  commit takes the same path in the register file but is not swept.
