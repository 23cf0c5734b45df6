Slice ECO
=========

The routed slice (``5_route.odb`` of the base variant) fails three sign-off checks: electrical,
slack and clocks. We added an ECO stage that edits the routed database and writes it as the
routed database of a variant of its own (``eco``), so that the base results stay as they are.
The target is ``make slice-eco`` (``flow/slice/eco.mk``, script ``flow/slice/eco.tcl``). Fill,
the final report and the GDS then run as ORFS steps in that variant.

The edits clear every miss on the sign-off run's own parasitics. The detailed route of the
edited database did not converge, though. We stopped it after about 78 minutes with 360
markers left, so there is no ``eco`` database, GDS or sign-off verdict yet.

Base sign-off
-------------

We ran the six layout and timing checks on the base slice with the committed configuration
(``signoff run signoff/trk_slice.toml -j 2 --only electrical,slack,clocks,routing,antenna,placement
--out build/slice_eco/signoff_base``, about five minutes):

.. code-block:: text

   PASS  placement    3 of 3 items passed, 6 s
   PASS  antenna      1 of 1 items passed, 20 s
   PASS  routing      6 of 6 items passed, 190 s
   FAIL  electrical   11 of 19 items passed, 240 s
         fail slew/func/slow_1p08V_125C: 11 pins over; worst u_evt0.read_ts[0]$_DFFE_PP_/D 3.069 ns (at most 2.507), _31489_/Y 3.062 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 13 pins over; worst u_track.u_macro/A_DOUT[32] 100.4 fF (at most 64), u_kalman.out_gate[15]$_SDFF_PP0_/Q 328.7 fF (at most 300)
         fail capacitance/func/typ_1p20V_25C: 6 pins over; worst u_track.u_macro/A_DOUT[32] 90.31 fF (at most 64), u_track.u_macro/A_DOUT[35] 83.15 fF (at most 64)
         fail capacitance/func/fast_1p32V_m40C: 3 pins over; worst u_track.u_macro/A_DOUT[32] 80.19 fF (at most 64), u_track.u_macro/A_DOUT[35] 74.87 fF (at most 64)
   FAIL  slack        41 of 42 items passed, 240 s
         fail setup/func/slow_1p08V_125C: -0.1784 ns (at least 0), u_evt0.update_ts[7]$_DFFE_PP_/Q to u_evt0.mem_write_data[34]$_DFFE_PP_/D; 4 of 5529 endpoints miss, by 0.3863 ns in all
   FAIL  clocks       8 of 10 items passed, 296 s
         fail slew/func/typ_1p20V_25C: 239.88 ps (at most 150), u_kalman.s10_state[26]$_DFF_P_/CLK; 55 of 2649 pins over

The shift mode fails on the same items. Hold passes at +0.064 ns (fast corner), and the port
registers lie within 0.214 ns of the mean clock arrival, against 0.5 ns allowed.

Causes
------

Every failing net crosses the band of the track macro (578.9 to 697.7 um) or runs along it,
and so passes through one of the two channels beside the macro. Such a net is routed several
times longer than its Steiner estimate. The repairs at placement and on the tree saw only the
estimate, the repair at global route saw part of the detour, and nothing repairs after detailed
routing. Sign-off's extraction then reads about 11% above the flow's own at the slow corner. We
read the base database three ways in one session (slow corner):

=======================================  ==========  ===============  ===================
Driver pin                               Placement   Flow extraction  Sign-off extraction
=======================================  ==========  ===============  ===================
``u_track.u_macro/A_DOUT[32]``           83.2 fF     90.1 fF          100.4 fF
``u_track.u_macro/A_DOUT[35]``           60.4 fF     82.6 fF          91.5 fF
``u_kalman.out_gate[15]$_SDFF_PP0_/Q``   102.6 fF    294.5 fF         328.7 fF
``u_evt0.update_ts[7]$_DFFE_PP_/Q``      65.3 fF     268.7 fF         298.8 fF
``_30876_/Y``                            55.5 fF     213.7 fF         238.0 fF
``_31489_/Y``                            33.5 fF     214.0 fF         239.4 fF
``clkbuf_5_17_0_u_evt0.data_clk/X``      72.4 fF     241.1 fF         268.4 fF
=======================================  ==========  ===============  ===================

The failures follow from these loads:

* Slew. ``_31489_`` and ``_25732_`` are ``sg13g2_a21oi_1`` gates. They give 3.06 and 2.81 ns
  edges at the slow corner, and ``_31489_`` drives 0.24 pF. Four SRAM data inputs of the banks exceed the macro's
  0.595 ns input slew limit by up to 0.051 ns.
* Capacitance. The SRAM outputs have a limit of 64 fF. ``A_DOUT[32]`` of the track macro runs
  to a buffer in the left channel (x = 74 um), and was already over the limit on the placement
  estimate (83.2 fF), but the repair at placement found only one capacitance violation. Four
  register outputs drive more than the 300 fF of ``sg13g2_sdfrbpq_1``.
* Setup. The failing path starts at ``u_evt0.update_ts[7]``, whose output drives 298.8 fF
  (1.54 ns slew, 1.38 ns clock-to-output), followed by an ``sg13g2_inv_1`` driving 238 fF (1.94 ns).
  Those two stages take 3.3 ns of the 7.273 ns period.
* Clock slew. The 55 register clock pins over 150 ps at the typical corner hang on 13 clock
  nets. In the nets we looked at, the buffer sits on the other side of the macro band from its
  registers, so a single ``sg13g2_buf_16`` drives 0.2 to 0.3 pF through a channel:

===========================================  ==============  ================  ===========
Clock buffer                                 Buffer y (um)   Registers y (um)  Worst slew
===========================================  ==============  ================  ===========
``clkbuf_5_17_0_u_evt0.data_clk``            563             807 to 819        225 ps
``clkbuf_6_52__f_core_clk_regs``             563             720               240 ps
``clkbuf_3_0__f_u_snap_ctrl.snap_clk``       711             516 to 550        192 ps
``clkbuf_4_7_0_u_track.data_clk``            711             542 to 557        188 ps
===========================================  ==============  ================  ===========

``u_kalman.s10_state[26]`` is the one register on a non-leaf net, which otherwise feeds four
leaf buffers above the band.

ECO stage
---------

``flow/slice/eco.tcl`` runs in one OpenROAD session on 4 threads (``NUM_CORES``):

1. The slow, typical and fast Liberty files are loaded, then ``5_route.odb`` of the base
   variant. The placement estimate is made first, and then sign-off's SPEF for each corner is
   read with ``read_spef -corner`` (``build/signoff/trk_slice/parasitics``, set by
   ``SLICE_ECO_SPEF_DIR``). Unchanged nets therefore keep the sign-off values, while the resizer
   estimates every net it edits afresh. If any of the three files is missing, the session
   extracts with the flow's rules.
2. The SDC is read with ``::clock_tree_built`` set. The session reproduces sign-off's counts.
3. The fillers are removed and ``global_route -start_incremental`` opens the incremental route.
4. Every leaf net whose register clock pins exceed 0.12 ns at the typical corner is split. The
   pins over that value move to a new ``sg13g2_buf_8`` at their centroid. The target lies below
   150 ps because the new nets are judged on estimates.
5. Every SRAM output over its capacitance limit gets an ``sg13g2_buf_4`` at the pin.
6. ``repair_design -slew_margin 20 -cap_margin 20`` runs next. Any driver still over a limit then
   gets an ``sg13g2_buf_8``, since the resizer rates each net on its own estimate. In a trial
   without step 5 it left four SRAM outputs over 64 fF.
7. ``repair_timing -setup -setup_margin 0.1`` runs, followed by ``repair_timing -hold -hold_margin 0.05``.
8. Unchanged placed cells are set to LOCKED for ``detailed_placement`` and back to PLACED after
   it, followed by ``global_connect``.
9. Every net whose pins changed, or that has a new, resized or moved cell, loses its wire
   (``odb::dbWire_destroy``). Then ``global_route -end_incremental`` runs.
10. ``detailed_route`` runs with the flow's arguments, then ``repair_antennas`` and a further
    route while any antenna violation remains (at most ``MAX_REPAIR_ANTENNAS_ITER_DRT``). Fill
    follows, then ``global_connect``, and the result is written as ``5_route.odb`` and ``5_route.sdc``
    of the ``eco`` variant.

The edits:

.. code-block:: text

   ECO before: slew violators 11, capacitance violators 13, clock pins over 0.15 ns at typ 55
   ECO split 18 clock nets
   ECO buffered 9 macro outputs
   [INFO RSZ-0034] Found 31 slew violations.
   [INFO RSZ-0036] Found 58 capacitance violations.
   [INFO RSZ-0039] Resized 4 instances.
   [INFO RSZ-0038] Inserted 19 buffers in 92 nets.
   ECO buffered 4 drivers
   [INFO RSZ-0094] Found 14 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 6 buffers.
   [INFO RSZ-0046] Found 8 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   ECO edited
   worst slack max 0.27
   worst slack min 0.05
   tns max 0.00
   ECO edited: slew violators 0, capacitance violators 0, clock pins over 0.15 ns at typ 0
   ECO new or resized cells: 67
   max displacement           80.5 u
   ECO nets to route: 138, wires destroyed: 75

The 138 nets are 75 existing ones that lost their wires and 63 new ones. The edits, placement
and incremental global route took about one minute.

Detailed route
--------------

The first pass of detailed routing works over the whole slice, not only over the 138 nets, and
found 8,917 markers (the base route from scratch found 13,904). After that the count fell more
slowly than in the base route:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8917.
   [INFO DRT-0199]   Number of violations = 3484.
   [INFO DRT-0199]   Number of violations = 3272.
   [INFO DRT-0199]   Number of violations = 1856.
   [INFO DRT-0199]   Number of violations = 1292.
   [INFO DRT-0199]   Number of violations = 1035.
   [INFO DRT-0199]   Number of violations = 830.
   [INFO DRT-0199]   Number of violations = 564.
   [INFO DRT-0199]   Number of violations = 564.
   [INFO DRT-0199]   Number of violations = 555.
   [INFO DRT-0199]   Number of violations = 360.
   Viol/Layer      Metal2 Metal3 Metal4 Metal5
   Metal Spacing       39      5     28      6
   Short               70     64     94     54
   [INFO DRT-0267] cpu time = 00:29:38, elapsed time = 00:29:13, memory = 2415.03 (MB), peak = 3109.10 (MB)

Passes 0 to 9 took 2 to 7 minutes each. Pass 10 took 29 minutes on what was in effect a single
thread (CPU time equal to elapsed time), so one routing tile held up the pass. Pass 11 reached
70% within seconds and then sat at 355 markers for ten minutes. After about 78 minutes of
detailed routing (the base's routes without diodes converged in 28 and 29), we stopped the run. Pin access had taken 2 minutes before
routing, and the make ran for 1 h 21 min in all.

The DRC report is written only at the end of a route, so we do not know where the markers and
the slow tile are. Two differences from the flow's own route stand out:

* The session does not source the flow's ``route_layers.tcl``. The incremental global route of
  the 138 nets therefore ran without the 10% held back on Metal2 to Metal5, which the base
  needed in the channels beside the track macro.
* The SRAM output buffers and the split clock nets add pins and nets close to the macro pins and
  in the channels, where the base route was already densest. One cell moved 80.5 um in
  legalization.

We would try these next: source ``route_layers.tcl`` before ``-start_incremental``, write the
DRC report every few passes (``-drc_report_iter_step``) to find the slow tile, and place the
output buffers clear of the macro's pin row.

Results
-------

=====================================  ===================  ==========================
Figure                                 Base, sign-off       ECO, session estimate
=====================================  ===================  ==========================
Setup slack, slow                      -0.178 ns (4 miss)   +0.27 ns
Hold slack, worst corner               +0.064 ns            +0.05 ns
Slew violators, slow                   11                   0
Capacitance violators, slow            13                   0
Clock pins over 150 ps at typ          55                   0
Detailed-route markers                 0                    360 (stopped)
=====================================  ===================  ==========================

The ECO column comes from the session's own timing after the edits. There, unchanged nets
carry sign-off's SPEF and edited nets their placement estimates. It is not a sign-off result.
Sign-off of the ECO database was not run, since the database was never written. The
configuration for that run is ready in ``build/slice_eco/trk_slice_eco.toml``, a copy of
``signoff/trk_slice.toml`` whose ``[files]`` name the ``eco`` variant's ``6_final.odb`` and
``6_final.gds``.

Files
-----

==================================================================  ==========================================
File                                                                Content
==================================================================  ==========================================
``flow/slice/eco.tcl``                                              the ECO session
``flow/slice/eco.mk``                                               ``make slice-eco``, content-hashed stamps
``build/flow/trk_slice/logs/ihp-sg13g2/trk_slice/eco/5_4_eco.log``  the stopped ECO session
``build/slice_eco/slice_eco_make.log``                              the make run
``build/slice_eco/signoff_base/report.json``                        sign-off of the base slice
``build/slice_eco/trk_slice_eco.toml``                              sign-off configuration of the ECO database
==================================================================  ==========================================
