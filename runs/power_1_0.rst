Power figures of release 1.0
============================

Clock gating throughout is planned to bring power over the peak window from
sign-off's 90.28 mW on release 1.0 to at most 82 mW. Beside sign-off's figure we
keep project figures of our own for three workloads: the core clock running with
no stream (idle), the helical workload and the peak window. They come from the
router's power report at the typical corner (1.2 V, 25 C), with sign-off's
typical SPEF and the activity of the routed netlist in the simulator. This
record gives them for release 1.0, to compare with the gated layout later.

Run
---

The run read a copy of the release build. Its netlist has the sha256 of the
release manifest (``bd156446...``) and its DEF the one that sign-off judged
(``da838895...``). With ``REL`` the folder of that copy:

.. code-block:: text

   make power-figures POWER_DB=$REL/flow/final/batken_tpr.odb \
     POWER_NETLIST=$REL/flow/final/batken_tpr.v \
     POWER_SPEF=$REL/signoff/batken_tpr/parasitics/typ_1p20V_25C.spef

From an empty ``build/power`` it took 48.5 s on 4 threads, in 1 GB at most:

==========  ==========  ======  =========
Workload    Simulation  Power   Dump
==========  ==========  ======  =========
idle        2.3 s       1.6 s   8 MB
helical     23.4 s      13.4 s  663 MB
peak        4.1 s       2.9 s   60 MB
==========  ==========  ======  =========

Each simulation ended in ``BENCH PASS`` on the routed netlist. The annotation
report counts all 132,004 pins as read from the dump and none as unannotated.

Windows
-------

=========  ==========================  =======  ==========================================
Workload   Window (ns)                 Cycles   Source
=========  ==========================  =======  ==========================================
idle       252,878.8 to 270,238.8      2,000    ``tb/tb_power_idle.sv``
helical    285,498.2 to 459,749.2      20,075   first beat taken to last beat sent
peak       75,685.3 to 86,708.9        1,270    ``FIGURE peak_start_ns`` and ``peak_end_ns``
=========  ==========================  =======  ==========================================

The cycles are the window's length in periods. The peak window spans 1,271
rising edges, as the bench prints, and sign-off averages over the same
11,023.6 ns. Sign-off's build of the bench places it 503.4 ns later (76,188.7
to 87,212.3 ns), as the record Grid at the peak window explains.

The helical window is the stretch over which the bench measures its rate. The
netlist gave 0.9181 rays per lane per cycle there, as in sign-off's runs.

The locked bench has no idle stretch of a few hundred cycles. In the peak run
the first beat is taken 126 ns after the address phase of the write that sets
``RUN``, and the run ends 95 cycles after the last output beat, with STATUS
polls on the bus and random data on the idle ``fm_tdata``. The idle workload therefore runs on a top
of its own, ``tb/tb_power_idle.sv``, which connects the design as the bench
does. It releases the three resets, loads the tables of the helical case (48
planes, 24 tiles), sets ``RUN``, reads ``STATUS.IDLE`` at 1, and waits 200
cycles. The window then holds ``fm_tvalid`` at 0 with the stream's data still,
``bp_tready`` at 1, the AHB bus idle and the TAP in its reset state, while
``hclk`` and ``tck`` run as in the bench. The top checks ``bp_tvalid`` at 0 on
every edge of the window and reads ``STATUS`` as idle with no framing error
afterwards. We call this idle because the design is configured and running, but
no beat is offered, none is in flight and none leaves. All eleven clock gates
stayed closed through the window.

Figures
-------

Power at the typical corner in mW, from ``build/power/summary.txt``:

==========  =====  ======  =========  =============  =====
Workload    Total  Macros  Registers  Clock network  Logic
==========  =====  ======  =========  =============  =====
idle        8.43   1.41    3.43       3.58           0.01
helical     66.24  30.80   18.76      9.96           6.72
peak        78.88  41.27   19.78      10.05          7.78
==========  =====  ======  =========  =============  =====

The columns are the report's groups: registers are Sequential, the clock network
is Clock, logic is Combinational and macros are Macro. Pad is 0 and the total
includes it. The eleven clock gates (``sg13g2_slgcp_1``) count in Clock: in the
peak run the Clock group equals the sum over the 1,072 cells of the three clock
trees, gates included, to 0.001 mW. The group table of the peak window:

.. code-block:: text

   Group                  Internal  Switching    Leakage      Total
                             Power      Power      Power      Power (Watts)
   ----------------------------------------------------------------
   Sequential           1.7696e-02 2.0821e-03 3.7958e-06 1.9782e-02  25.1%
   Combinational        2.4915e-03 5.2878e-03 3.6518e-06 7.7830e-03   9.9%
   Clock                2.2782e-03 7.7667e-03 4.3022e-07 1.0045e-02  12.7%
   Macro                4.1214e-02 5.4136e-05 2.1172e-06 4.1270e-02  52.3%
   Pad                  0.0000e+00 0.0000e+00 0.0000e+00 0.0000e+00   0.0%
   ----------------------------------------------------------------
   Total                6.3680e-02 1.5191e-02 9.9949e-06 7.8881e-02 100.0%

At idle all eleven gates are closed, so 4,037 of the 5,500 registers do not
clock. What remains is the clock tree ahead of the gates, the 1,463 registers
with no gate, and the clock pins of the 11 macros, which run every cycle.

Peak against sign-off
---------------------

=====================  =========  ========  ===============================
Figure (mW)            This run   Sign-off  Sign-off's ``report.json`` key
=====================  =========  ========  ===============================
Total                  78.88      90.28     ``power_mw``
Macros                 41.27      41.27     ``macro_power_mw``
Registers              19.78      31.13     ``sequential_power_mw``
Clock network          10.05      10.04     ``clock_power_mw``
Logic                  7.78       7.84      ``combinational_power_mw``
Internal               63.68      75.09     ``internal_power_mw``
Switching              15.19      15.18     ``switching_power_mw``
Leakage                0.010      0.010     ``leakage_power_mw``
=====================  =========  ========  ===============================

Macros, clock network and logic agree within 1%, and switching power within
0.01 mW, so the two see the same activity. The whole gap of 11.35 mW is internal
power of the scan flops. We compared the router's power of each instance
(``report_power -instances`` in the same session) with sign-off's
``power/instances.tsv``. The 139 flops behind gates that were closed in the
window agree to 2 nW. Each of the 5,361 flops whose clock ran is higher in
sign-off, by 2.47 uW at the median (1.27 to 2.51 uW for nine in ten). That is
about the internal power of the flop's clock pin over a cycle in the typical
Liberty (about 11 fJ an edge, 2.5 uW at 115.2 MHz). The two weigh the scan flop's
state-dependent internal power differently, and we did not find out which is
right. The goal is judged on sign-off's figure, so our figures of a gated layout
should be compared with this run's 78.88 mW, not with 90.28 or 82 mW. If the gap
stays with the flops whose clock runs, a flop that gating stops will save about
twice as much in sign-off as here.

Registers that clock every cycle
--------------------------------

``make power-registers`` sorts sign-off's power of each register by the clock
gate in front of it, found by walking the clock trees of the routed netlist, and
by kind from the synthesized name. Names with ``$_DFFE_`` are registers with an
enable, which synthesis made from a feedback multiplexer, so they clock on every
edge. Of these, the storage of the FIFOs and queues ends in ``.store[...]``.
Release 1.0 has a gate for each lane and gates for the AHB slave, the BIST
controller and the table staging registers. In the peak window the lane gates
were open on every edge and the others closed.

=============================  =========  ============  ==========================
Kind                           Registers  Sign-off mW   Clock in the peak window
=============================  =========  ============  ==========================
Storage of FIFOs and queues    1,452      7.24          every edge (lane gates)
Other enable registers         1,226      6.48          every edge (647 with no gate)
Registers without enable       2,683      17.39         every edge (816 with no gate)
Behind closed gates            139        0.03          none
All registers                  5,500      31.13
=============================  =========  ============  ==========================

The enable registers of most power, all clocked on every edge:

=================================================  =========  ===========  ===========
Registers                                          Count      Sign-off mW  Clock gate
=================================================  =========  ===========  ===========
``u_lane_0.u_ray_queue.store``                     400        2.00         lane 0
``gen_lane_1.u_lane_1.u_ray_queue.store``          392        1.95         lane 1
``u_lane_0.u_result_fifo.store``                   340        1.70         lane 0
``gen_lane_1.u_lane_1.u_result_fifo.store``        320        1.59         lane 1
``u_crossbar.samples``                             128        0.94         none
``u_stream_in.skid_beat_q``                        132        0.67         none
``u_tile_writer.a_din``                            64         0.57         none
``gen_lane_1.u_lane_1.u_sequencer.set_q``          128        0.54         lane 1
``u_lane_0.u_sequencer.set_q``                     128        0.53         lane 0
``u_output_packer.bp_tdata``                       64         0.39         none
``u_lane_0.u_ray_queue.head_data``                 50         0.32         lane 0
``gen_lane_1.u_lane_1.u_ray_queue.head_data``      49         0.31         lane 1
=================================================  =========  ===========  ===========

The registers without enable are mostly the pipeline stages of the geometry
units and interpolation lanes (``product_*``, ``tag_*``, ``view*_step_*``) and
the macros' input and output registers (``din_q``, ``dout_q``), which load on
every edge. How much gating saves on each group depends on the
share of cycles in which its enable is set, which the peak dump can give.

Not done
--------

- The simulation runs in zero delay, so glitches of the routed timing are not in
  the activity, and the logic figure is low by their share.
- Only the typical corner was reported, as in sign-off's power check.
- The gap to sign-off's register power is described above but not explained.
- The idle figure comes from our own top, not from the locked bench, and holds
  the idle stream still, where the bench drives random data on it.
- Pins of the clock trees ahead of any gate take the clock's own activity in
  the report rather than the dump's, and so do the clock pins of the macros and
  of the 1,463 registers with no gate. For a clock that is never gated the two
  agree. The clock pins behind a gate took the dump's.
- The gated layout has not been run yet.
