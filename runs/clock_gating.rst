Clock gating throughout
=======================

Release 1.0 drew 90.28 mW over the peak window, 31.13 mW of it in the
registers. The specification asks for clock gating throughout, yet synthesis
gave 7 gates for 32 flops (SEQ-011 in the synthesis log), all in the AHB read
data. Beside the four gates of the RTL, 2,744 enable registers kept a
recirculating multiplexer and were clocked every cycle.

Cause
-----

We ran synthesis alone with one setting changed at a time, from commit
ce7bc69. The count stayed at 7 gates for 32 flops without the register-keeping
settings, with ``test_mode`` named as a reset input, and with the options that
let a gate hold through a reset. With the core's reset synchronizer cut down
to its release register, in a scratch copy of the RTL, it rose to 497 gates
for 2,366 flops. With the functional constraints cut down to their clocks it
was 17 gates for 79 flops.

Synthesis keeps the enable multiplexer of every register whose clear it
cannot time, and of every register whose enable lies behind such a clear. Every
core and TAP clear passes the test-mode reset bypass of ``tpr_reset_sync``. In
the functional constraints ``test_mode`` is under case analysis, and the reset
pins and the core's release register start timing exceptions (the bound on
asynchronous reset assertion and the core-reset flag crossing). Taking out one
of the three was not enough; taking out all three gave the gates.

Fix
---

- Synthesis reads ``constraints/synthesis.sdc``. It has the functional
  clocks, margins, port budgets and crossings, and times ``core_rst_n``,
  ``trst_n`` and ``test_mode`` as inputs of their clocks. The core-reset flag
  crossing is bounded on the flag's data pin. The functional, BIST and shift
  modes that layout and sign-off use are as in release 1.0.
- The clock tree script hangs only the RTL's four gates on the core clock
  trunk. With 488 inferred gates the trunk had 65 loads, over the fanout limit
  of 8. The inferred gates are clock pins of the branches, and every net
  below a gate goes to the tree builder.
- The macros' request and read data registers loaded every cycle, 667 flops
  that no enable could gate. They now load only with a request and in the
  cycle after a read (see the change list in the specification).
- Synthesis puts one gate in front of each enable group of up to 64 flops
  (``-max_bits`` in the synthesis script). Without a bound it split the
  groups into gates of three to five flops, and the 636 gates took 1.7 mW.

Results
-------

Each step was run through the whole flow and then through
``signoff run --only power,...`` at the peak window. Power is sign-off's
figure, in mW.

==================================  =======  =======  =========  =====  =====  =====  ======
Step                                Gates    Gated    Registers  Clock  Logic  Total  Setup
                                             flops                                    (ns)
==================================  =======  =======  =========  =====  =====  =====  ======
Release 1.0 (d58e06d)               11       4,037    31.13      10.04  7.84   90.28  +1.373
Synthesis constraints (99a6277)     492      4,311    24.14      10.04  7.70   83.15  +0.929
Macro registers (164a535)           640      4,978    22.97      10.80  7.61   82.65  +1.298
Gate per enable group (344c44b)     414      4,978    22.98      9.57   7.51   81.34  +1.349
Release layout (3b3080b)            414      4,978    22.92      9.42   7.58   81.20  +0.857
==================================  =======  =======  =========  =====  =====  =====  ======

Macros drew 41.27 mW in every run. Setup is the worst functional slack at the
slow corner. The gate and flop counts are from ``make check-clock-gates`` on
the routed netlist. The run of 99a6277 bounded the core-reset flag on its data
pin in every mode; 3e1a886 moved that bound back to its source in the
functional modes, which changes no figure here.

The last row is the whole sign-off with ``--record`` on 3b3080b (SIGNOFF
PASS), after three more changes:

- The inferred gates took the test enable, ``test_mode | scan_en``, as the
  RTL's gates do. In test mode that forced them open, the result FIFOs loaded
  in every cycle, and the final netlist failed the bench's test-mode checks in
  ``+test=reset_test`` (sign-off gatesim, all four starts). They now take
  ``scan_en``, so they are open in shift and act as enables in capture and in
  test mode.
- The scan chains now start on flops deep in a lane's gated tree. Sign-off
  found hold from ``scan_in[3]`` 0.8 ps short at the fast corner, where the
  flow read +43 ps, since port budgets count from the mean clock arrival.
  Registers that take an input port directly are now repaired with 0.05 ns
  more hold in hand.
- The spare field went in (490 cells with ties).

Setup fell from +1.349 to +0.857 ns on a path from the odd channel table's
read data register, now behind a gate, into the geometry multiplier. The
spread of clock arrival at the registers rose from 0.31 ns in release 1.0 to
0.76 ns, since the gated trees end later than the branch trees; the clocks
check passes.

Synthesis went from 29,465 cells to 24,632, since the multiplexers are gone.

What is left
------------

Enable groups that keep a multiplexer are listed in the specification,
section Clocks and crossings. The largest is the intake skid buffer (132
flops, 0.67 mW at the peak in release 1.0), whose enable comes late from the
stream handshake. Power at idle and on the helical workload is in the
release record.
