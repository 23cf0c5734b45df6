Event FIFO depth from the first chip synthesis
==============================================

The top's own size is planned at about 17,000 cells, and ``EVENT_FIFO_DEPTH``
(8, 16 or 32) is the parameter that moves it most. We synthesized the chip at
each depth with the slice as a black box and counted the top's standard cells
(pads, the four snapshot buffers and the four slices left out).

The sweep used Yosys 0.69 on the slow corner's Liberty (``read_slang -G
EVENT_FIFO_DEPTH=N``, ``synth -flatten``, ``dfflibmap``, ``abc -D 7273``). The
flow's own synthesis (ABC area script) of the depth-16 RTL gave 23,531
instances, 23,438 of them standard cells, so the flow counts run about 17%
above the sweep's. The ranking is the same in both.

=====  =====================  ==================
Depth  Top standard cells     Distance to 17,000
=====  =====================  ==================
8      15,370                 1,630
16     19,932                 2,932
32     28,593                 11,593
=====  =====================  ==================

Each doubling of the depth adds about 1,140 cells a link, nearly all of it FIFO
storage and its read multiplexer. Depth 8 comes nearest, so the chip now uses
``EVENT_FIFO_DEPTH = 8``. All ten chip bench runs pass at that depth
(``signoff run signoff/trk_chip.toml --only lock,design,bench``:
link_events_per_us 21.00, pass_cycles 535).

Eight entries hold 320 ns of link traffic, 44 core cycles. The FIFO fills only
while a second shot end waits for a running pass, which happens after an early
bad shot end. The events that then overflow close their frame as bad, so one
such error still costs one shot and no more.

The slice, synthesized by the flow with its three SRAMs, has 19,647 instances
(19,644 standard cells, 1,352 of them ABC buffers), against the plan's 15,000.
