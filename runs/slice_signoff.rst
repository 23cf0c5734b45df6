Slice sign-off
==============

The routed slice was signed off whole with ``make signoff-slice`` (``signoff run
signoff/trk_slice.toml -j 4 --record``), on ``6_final.odb`` and ``6_final.gds`` of the base
variant. Its figures are in ``runs/signoff.csv``. The verdict:

.. code-block:: text

   SIGNOFF FAIL trk_slice (not signed off): 26 passed; failed: slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

A first run, without ``--record``, also failed ``structure`` on six constant outputs
(``snap_data[5:0]``, zero by the word's format) and the unread ``scan_mode`` input. Both are
listed under ``[[allow]]`` with their reasons, and the recorded run passes ``structure``.

Passed
------

Bench, coverage (98.9% lines, 99.0% branches), mutants (29 of 30, 20 of 20 in control), equiv,
rtl, gatesim (20 of 20), crossings, DRC and LVS (the SRAM as the kit's black box), antennas,
routing, placement, grid, macros, power (51.86 mW) and static IR drop (VDD 0.139%, VSS 0.187%
by ``scripts/power_check.py`` from the run's own files, against 1.0%).

Failed
------

.. code-block:: text

   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.1784 ns (at least 0), u_evt0.update_ts[7]$_DFFE_PP_/Q
         to u_evt0.mem_write_data[34]$_DFFE_PP_/D; 4 of 5529 endpoints miss, by 0.3863 ns in all
   FAIL  clocks       8 of 10 items passed
         fail slew/func/typ_1p20V_25C: 239.88 ps (at most 150), u_kalman.s10_state[26]$_DFF_P_/CLK;
         55 of 2649 pins over
   FAIL  electrical   11 of 19 items passed
         fail slew/func/slow_1p08V_125C: 11 pins over; worst u_evt0.read_ts[0]$_DFFE_PP_/D 3.069 ns
         (at most 2.507), _31489_/Y 3.062 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 13 pins over; worst u_track.u_macro/A_DOUT[32]
         100.4 fF (at most 64), u_kalman.out_gate[15]$_SDFF_PP0_/Q 328.7 fF (at most 300)

The flow's own extraction of the same database read +0.227 ns of setup. Every failing net
crosses or runs along the track macro's band and is routed through a channel beside the macro,
so its routed load is three to seven times the placement estimate on which the repairs ran
(``_31489_/Y``: 33.5 fF estimated, 239.4 fF at sign-off). Nothing repairs after detailed routing.
The clock pins over 150 ps hang on 13 clock nets whose buffer sits on the other side of the band
from its registers. The ECO that addresses these is recorded in Slice ECO.

Each failure has a row in ``signoff/pending``.
