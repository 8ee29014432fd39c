Second whole sign-off run
=========================

The second whole sign-off run is the first on the layout of the frozen RTL.
It ran as ``signoff run signoff/sakaraha_ecc.toml -j 4 --record`` on the
checkout of commit eb43955 (RTL of the freeze at cdbafa7), on the layout that
``make gds views`` had built from a clean build folder in 4 min 22 s (eight
threads). It took 92 minutes on this machine and wrote ``runs/signoff.csv``.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row sakaraha_ecc:record: remove the row
         note: 21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sakaraha_ecc (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The one failure was the pending row for the record, which the run itself made
needless by writing the record; the row was removed (commit c133b1a). The
third whole run, without ``--record``, checks the layout against that record
(``runs/signoff_third.rst``).

Excerpts
--------

Slack, worst item of each kind at the slow (SS) and fast (FF) corners:

.. code-block:: text

   recovery/func/SS   0.041286 ns, rst_n to u_core_reset.release_stage[1]$_DFF_PN0_/RESETN
   setup/func/SS      0.014314 ns, out_tready[1] to g_port[1].u_out.out_valid$_DFF_P_/D
   output_setup/func/SS 0.048306 ns, g_port[1].u_out.ring[1][47]$_DFFE_PP_/QN to out_tdata[175]
   hold/func/SS       0.03452 ns
   hold/func/FF       0.010194 ns, g_dec[0].u_decoder.theta[18][11]$_DFFE_PP_/QN to g_dec[0].u_decoder.g_group[9].gamma_fold[4]$_DFF_P_/SI
   output_hold/func/FF 0.051379 ns, u_apb.count_low[1][15]$_DFFE_PP_/QN to scan_out[11]
   setup/shift/SS     5.7612 ns, apb_paddr[5] to u_apb.read_data[17]$_DFFE_PP_/D
   hold/shift/FF      0.010194 ns

Clocks, power, IR drop, layout:

.. code-block:: text

   clocks  port_skew/func/SS/clk 0.017838 ns (at most 0.0339), mean 0.3043; 0 of 1143 port registers over
   clocks  slew/func/TT 26.039 ps (at most 60); 0 of 17180 pins over
   power   total 154.1 mW on the run test=workload, mode func, corner TT (full-load window 635 to 1274 ns)
   ir      drop/VDD 0.89329 % (at most 2.4), 6.25 mV; drop/VSS 0.85786 % (at most 2.4), 6 mV
   drc     deck ran 258 rules (on 100 of the die's 496 windows); 0 wires, vias or pins missing from the GDS
   lvs     0 shorts, 0 of 127403 nets open, 0 of 673 ports without their label
   routing 0 violations, 0 shorts, 0 of 127401 signal nets open, 0 nets above M7
   equiv   17189 of 17189 registers' next states proved equal to the synthesised netlist (scan_en = 0)
   gatesim 24 of 24 runs pass, synthesized and final netlists, from seed1, seed2, seed3 and ones
   mutants all 100 % (30 of 30 caught, 2 others proved equivalent); control 95 % (19 of 20)
           survivor 109 (control): rtl/ecc_apb.sv:167: u_apb.gate_open stuck at 1
   coverage lines 99.639 % (1104 of 1108), branches 99.597 % (494 of 496)
   goals   bench_max_decode_latency_cycles 34 (at most 40); bench_max_frame_interval_cycles 41.14 (at most 54.4)

The notes the run gave include: the power and IR figures are estimates, since
the macros' power is only what Liberty and ``power.macro_mw`` state; the
activity comes from a run without cell delays, so glitch power is left out; the
DRC deck ran on 100 of the die's 496 windows, and 97,863 markers in 14 rules
that stock blocks break too were not judged; ASAP7 has no LVS deck, so the
GDS's metal and vias were traced to the cells' pins and no device was
extracted; the macros are black boxes taken as their LEF pins.

The project's own scripts on the same layout
--------------------------------------------

``make -k scan-sim power-figures ir-map reset-xcheck own-figures
clock-report`` (the second half of ``make signoff``) on the final routed
database of this layout, four threads, 1 min 56 s:

.. code-block:: text

   SCAN SHIFT PASS
   window                    ns  cells mW   share  limit  macros mW  macros mW
                                                          (Liberty) (activity)
   full_load         635-  1274    42.532  100.0%            67.521     13.720
   partial_load     1958-  2552     7.370   17.3%    35%     18.406      4.902
   idle             2625-  2896     1.193    2.8%    15%      2.449      1.900
   macros enabled in the idle window: 0 of 19
   POWER FIGURES PASS
   VDD: worst drop 6.25 mV (0.89%) over 242440 pins
   VSS: worst drop 6.00 mV (0.86%) over 242440 pins
   IR MAP PASS
   RESET XCHECK PASS
   FIGURE utilization_pct 70.0
   FIGURE cells 122060
   FIGURE slvt_share_pct 13.3
   FIGURE flops 17180
   FIGURE gated_flop_share_pct 99.1
   OWN FIGURES PASS
   clk: registers after input ports   296 pins, mean 337.3 ps, spread 26.2 ps (slow)
   clk: registers before output ports 823 pins, mean 331.6 ps, spread 20.1 ps (slow)
   clk: macro clock pins               22 pins, mean 318.0 ps, spread 78.6 ps (slow)
   clk: all registers               17078 pins, mean 334.1 ps, spread 39.7 ps (slow)
   CLOCK REPORT DONE

In the power table, the first macro column is the macros' power from their
Liberty view, which charges every clock edge whatever the enable. The second
is the specification's figure for each macro (2.5 mW for a 256x64 and 1.5 mW
for a 64x64 when accessed every cycle, 0.1 mW when disabled), weighted by the
share of the window's cycles in which its enable was high in the workload
run. Both are estimates, since the macros have a typical view only. The
script's two header lines were cut to one in this excerpt when it was first
recorded. The script now prints one header line that names both columns.

The floorplan and scan check (``make check-floorplan``) on this layout's
placement passes every rule but the decoders' region, 60.6% against 60%,
which ``signoff/pending`` lists (see "Decoders' region density").

``runs/layout.png`` (``make layout-picture``) and ``runs/ir_map.png``
(``make ir-map``, from this run's grid analysis) show this layout.
