Project checks
==============

Reset and scan checks
---------------------

Two short checks cover what the sign-off runs do not measure: that every control output
leaves reset with a known value, and that the placed slice shifts its scan chain. Both run
Icarus Verilog with the PDK's cell, SRAM and pad models and write only under ``build/``.

Four-state reset check
~~~~~~~~~~~~~~~~~~~~~~

``scripts/xcheck.py`` builds ``tests/xcheck/trk_chip_xcheck_tb.sv`` with the chip RTL
(``rtl/common``, ``rtl/slice``, ``rtl/chip``) and runs it. Every register starts at X. The
testbench runs core_clk at 7.273 ns and rx_clk0 to 3 at 10 ns, each link on its own phase and
sending IDLE words, and holds rst_n low for 40 ns. From 4 core cycles after release it checks
the control outputs below for 5 us, on every change and every core_clk edge.

=================  ===========================================================
Level              Signals
=================  ===========================================================
chip ports         tx_clk, tx_data[7:0], scan_out[3:0]
each slice         evt_ready, sts_ready, sts_pass_done, snap_valid,
                   sts_cfg_full, sts_cfg_drop, sts_snap_skip
=================  ===========================================================

The slice ports are probed hierarchically. The check also needs the window to show activity:
sts_ready of every slice must rise (end of the clear sweep) and tx_clk must toggle.

Icarus 13 cannot take two constructs of the RTL, so the runner compiles a copy under
``build/xcheck/run/rtl``. Concurrent assertions are dropped with ``-gsupported-assertions``.
Array parameters (``FIELD_MASK``, ``FIELD_RESET``, ``FIELD_WIDTH``) are flattened into vectors
with part-selects, which keeps their values and indexing. Nothing else is changed.

The runner fails on an X or Z sample, on missing activity, on a build error and on a run that
does not reach its end. ``--rtl`` points it at another tree.

On the current RTL every listed output is known from 4 core cycles after release, and also
from release itself. The slices report ready 258.3 core cycles after release. With the reset
of the tx_clk divider removed from a copy of ``trk_host_tx.sv``, tx_clk is X from the first
checked sample and never toggles. With the reset of ``pend_valid`` removed from a copy of
``trk_params.sv``, sts_cfg_full of every slice is X throughout.

Scan shift check
~~~~~~~~~~~~~~~~

``scripts/scan_shift.py`` takes a placed database or a Verilog netlist. For a database it
writes the netlist with OpenROAD into ``build/scan_check/<name>/``. It counts the scan flops
(cells with SCD and SCE) and traces each chain from its ``scan_out`` bit back to a ``scan_in``
bit through scan flops, buffers, inverters and lockup latches. Every clock gate's test enable
must come from ``scan_en``.

The generated testbench holds scan_mode, scan_en and rst_n high, ties other inputs low and
drives every clock input at 25 MHz. Each chain is loaded with a pseudo-random pattern of its
length plus 16 bits, followed by enough further bits to flush it. Inputs change and outputs
are sampled at the falling edge. Every pattern bit must appear at ``scan_out`` exactly the
traced number of cycles after it entered, and the traced lengths must add up to the number
of scan flops. The runner fails on a mismatch, on a broken trace, on a length that differs
from the flop count, on a clock gate without scan_en, on a build error and on a missing
file. It handles any number of chains through the widths of ``scan_in`` and ``scan_out``.

=====================================  ==========  =================================
Input                                  Result      Detail
=====================================  ==========  =================================
slice ``3_place.odb``                  pass        one chain of 2,649 flops, 502 of
                                                   them behind 6 clock gates
copy with one SCD tied low             fail        trace broken, 1,338 of 2,665 bits
                                                   differ
copy with two SCD connections swapped  fail        chain holds 2,648 of 2,649 flops
copy split into two chains             pass        chains of 1,000 and 1,649 flops
=====================================  ==========  =================================

A slice run takes about 40 s. The chip's chains are not stitched yet, so the chip has not been
run through this check.
