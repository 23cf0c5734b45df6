Runs
====

Every run below was made from the commit named in the README. Slack is at the
slow corner (1.08 V, 125 C) with 5% derates and the specification's
uncertainty, ideal clocks and estimated parasitics before the clock tree. Hold
is the worst of the slow and fast corners. Overflow is the global placer's
final density overflow. Area is standard-cell area.

===========================  ===========  ==========  ========  =========  ========  =====  =============
Run                          Stage        WNS (ns)    TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)
===========================  ===========  ==========  ========  =========  ========  =====  =============
slice, first synthesis       synthesis    n/a         n/a       n/a        n/a       n/a    281,018
slice, global placement      3_3          +0.275      0         -0.599     0.195     n/a    327,387
slice, detailed placement    3_5          +0.426      0         -0.020     n/a       n/a    344,574
chip, first synthesis        synthesis    n/a         n/a       n/a        n/a       n/a    419,055
chip, FIFO depth sweep       synthesis    n/a         n/a       n/a        n/a       n/a    see record
chip, first placement        3_3          aborted     n/a       n/a        n/a       n/a    n/a
chip, placement, depth 8     3_5          -0.261      -10.71    +0.031     0.194     n/a    411,571
chip, scan_out registers     3_5          -0.670      -6.48     +0.013     n/a       n/a    411,571
chip, registered FIFO empty  3_5          -0.295      -5.44     +0.021     n/a       n/a    411,571
===========================  ===========  ==========  ========  =========  ========  =====  =============

Records
-------

* Slice synthesis and core size: the cell counts and the 52% sizing.
* Slice floorplan and power grid: macro placement and the grid without Metal5
  over the cells.
* Slice placement: timing at both placement stages and the checks through
  global placement.
* Event FIFO depth: the top's size at depths 8, 16 and 32 and the choice of 8.
* Chip floorplan and chip placement: the pad ring, strip sizing, the
  placer's abort on the forwarded clock net and the placed timing. The chip's
  TNS includes -4.91 ns on the scan_out ports, which now have registers of
  their own, and tx_data timed with an ideal tx_clk.

The chip's first synthesis was at depth 16 (23,531 instances). Hold before the
clock tree is shown as the placer leaves it. Routing and DRC have not run at
either level.
