Chip gate-level simulation
==========================

Every chip gate-level run of the first pass's sign-off stopped at 4 ns (the
first core_clk edge) on the slice assertion ``bank1_exclusive``, from seed 1
and from an all-ones power-up, while the slice's own gate-level runs passed.
At the chip the slices are simulated as their RTL, with their assertions.

Cause
-----

The chip testbench held rst_n high for eight cycles before its first reset.
The slices' reset is the output of ``u_reset_sync``, whose flops power up at
random, so in most starts the slices left reset at the first edge on their
power-up state, and their assertions judged random state. The netlist is not
the cause: the RTL itself stopped in 180 of 320 runs from seeds 1 to 30, ones
and zeros, on five different slice assertions. The RTL check had passed only
because it starts from zeros.

.. code-block:: text

   3.000 ns before the first edge: pin rst_n 1 meta 1 released 1 slice0.rst_n 1
   [4000] %Error: trk_bank_ctrl.sv:220: Assertion failed in ...u_u_slice0.u_bank_ctrl.bank1_exclusive

Fix
---

The testbench now holds scan_mode high over the first edge with rst_n low, so
each domain's reset falls through the synchronizers' scan bypass whatever
they powered up in, and releases at the same time as before. A plain early
rst_n fall was not enough: 30 of 320 RTL runs then sent a stray byte, since
registers on the stopped divided clock saw no reset edge. The assertions are
unchanged. With ``pass_bank`` inverted in a copy of the bank controller the
fixed bench still stops on ``bank1_exclusive`` at 7.161 us.

=================  =====  ==========================  =========
View               Bench  Starts                      Passed
=================  =====  ==========================  =========
RTL                old    seeds 1 to 30, ones, zeros  140 / 320
RTL                fixed  seeds 1 to 30, ones, zeros  320 / 320
synthesis netlist  old    seeds 1 to 3, ones          20 / 40
synthesis netlist  fixed  seeds 1 to 10, ones         110 / 110
final netlist      old    seeds 1 to 3, ones          18 / 40
final netlist      fixed  seeds 1 to 3, ones          36 / 40
=================  =====  ==========================  =========

These runs repeat sign-off's own build of the bench on copies of its views,
outside sign-off, on the first pass's netlists. The chip's gatesim check has
not been run again.

Shift window
------------

With the fixed bench, the final netlist's ``reset_chip`` run stopped from every
start at 156.06 us, inside its scan shift window, on the slice assertion
``no_overflow`` (``trk_evt_skid``). In the stitched netlist a scan flop drives
slice 3's ``evt_valid``, so the shift feeds chain data into the slice's event
port while its reset follows the pin, which is high. The slice in these runs
is its RTL, which does not shift, so it runs on that data as if it were
traffic.

The assertions stay as they are. The bench now switches them off with
``$assertoff`` when its shift window opens and on again with ``$asserton``
once the window's reset holds the slices, so no assertion is checked during
a shift, in RTL and netlist runs alike. On the first pass's final netlist,
built as before:

=================  ==========================  =========
Case               Starts                      Passed
=================  ==========================  =========
reset_chip         seeds 1 and 2, ones         3 / 3
all ten cases      seed 3, ones                20 / 20
=================  ==========================  =========

The RTL bench still passes (``make bench-trk_chip``). The chip's own gatesim
check waits for a final netlist of the revised floorplan.
