Runs
====

Slack is at the slow corner (1.08 V, 125 C) with 5% derates and the
specification's uncertainty: ideal clocks and estimated parasitics before the
clock tree, propagated clocks after it, func mode. Hold is the worst of the
slow and fast corners. Overflow is the global placer's final density overflow
before routing and the global router's after. DRC is the detailed router's
marker count. Area is standard-cell area (* with the macros). The chip's clock
tree and global route rows are from ``flow/chip/stage_judge.tcl``, the sign-off
rows from the sign-off command.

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
slice, clock tree            4_cts        +0.321      0         +0.100     n/a       n/a    n/a
slice, global route          5_1          +0.141      0         +0.101     0         n/a    664,428 *
slice, routed, flow RC       6_final      +0.227      0         +0.074     n/a       0      664,782 *
slice, sign-off              6_final      -0.178      -0.386    +0.064     n/a       0      385,241
slice, routed ECO            5_4 (eco)    stopped     n/a       n/a        n/a       360    n/a
chip, chains, first tree     4_cts        -1.798      -62.32    -0.795     n/a       n/a    n/a
chip, divider at root, tap   4_cts        -0.721      -2.11     -0.302     n/a       n/a    n/a
chip, global route           5_1          -1.808      -49.05    -1.174     20,540    n/a    n/a
chip, one detailed pass      6_final      -2.851      -161.8    -0.593     n/a       36584  506,707
chip, mirrored, ring tree    4_cts        -2.205      n/a       -3.121     n/a       n/a    n/a
chip, mirrored, own trunk    4_cts        -2.387      -37.68    -0.554     n/a       n/a    n/a
chip, corner buffers         5_1          -5.306      -249.2    +0.051     3,415     n/a    n/a
chip, frame registers east   5_1          -2.394      -22.75    +0.080     5,359     n/a    n/a
chip, east strip 99.36 um    5_1          -0.512      -6.80     +0.082     4,011     n/a    n/a
chip, fixed flops 2 a row    5_1          -8.665      -116.4    -0.081     1,572     n/a    n/a
chip, placer overflow 0.03   5_1          -4.282      -53.33    +0.080     1,602     n/a    n/a
chip, tie cells moved        3_4          stopped     n/a       n/a        n/a       n/a    n/a
chip, TopMetal1 over slices  5_1 probe    n/a         n/a       n/a        1,504     n/a    n/a
chip, east strip 114.72 um   5_1          -7.324      -228.4    n/a        8,432     n/a    n/a
chip, status copy, groups    5_1          -0.426      -1.52     +0.080     6,649     n/a    n/a
chip, byte stream            5_1          -0.492      -2.40     +0.038     1,469     n/a    n/a
chip, south strip 170.10 um  5_1          -0.327      -3.90     +0.080     570       n/a    n/a
chip, less held back         5_1          -0.327      -3.90     +0.080     319       n/a    n/a
chip, stripes 36 um, 0.03    3_3          diverged    n/a       n/a        n/a       n/a    n/a
chip, buffer stripes 36 um   5_1          -0.090      -1.07     +0.050     114       n/a    n/a
chip, south strip 177.66 um  5_1          -0.304      -8.82     +0.078     154       n/a    n/a
chip, crossing open          5_1          -0.090      -1.07     +0.050     0         n/a    n/a
chip, detailed route         6_final      +0.936      0         -0.172     n/a       0      n/a
chip, sign-off (unrecorded)  6_final      -0.901      -44.51    met        n/a       n/a    n/a
chip, divider wire buffered  4_cts        -0.090      -0.27     -1.582     n/a       n/a    n/a
chip, divider at the mouth   4_cts        -0.090      -0.27     -2.895     n/a       n/a    n/a
chip, tree fixes, fast hold  4_cts        -0.090      -0.27     +0.08      n/a       n/a    n/a
chip, tree fixes             5_1          +0.172      0         -0.058     0         n/a    n/a
chip, tree fixes, routed     5_4 (drt)    n/a         n/a       n/a        n/a       0      n/a
chip, partial sign-off       6_final pre  -0.652      -51.77    +0.043     n/a       0      n/a
chip, repair in place        5_5 probe    stopped     n/a       n/a        n/a       392k   n/a
chip, repair, first GRT      5_1 eco      stopped     n/a       n/a        0         n/a    n/a
chip, repair, global route   5_1 eco      +0.206      0         -0.105     0         n/a    n/a
chip, sign-off, stale rows   6_final      -0.624      -3.667    +0.004     n/a       0      526,664
chip, sign-off (repair)      6_final      -0.624      -3.667    +0.004     n/a       0      526,664
chip, halo 2.5, first tree   4_cts        stopped     n/a       n/a        n/a       n/a    n/a
chip, wire RC at sign-off    4_cts        -0.166      -0.17     +0.078     n/a       n/a    n/a
chip, wire RC, first GRT     5_1          stopped     n/a       n/a        0         n/a    n/a
chip, wire RC, global route  5_1          +0.182      0         +0.052     0         n/a    n/a
chip, wire RC, routed        5_4 (drt)    +0.14       0         +0.09      n/a       0      n/a
chip, wire RC, repair route  5_2 eco      stopped     n/a       n/a        n/a       19198  n/a
chip, probe sign-off         6_final prb  +0.144      0         +0.089     n/a       0      520,811
chip, margins 30% at GRT     5_1          +0.172      0         +0.061     0         n/a    n/a
chip, more held back, GRT    5_1 scratch  stopped     n/a       n/a        512       n/a    n/a
slice, west pins, first GRT  5_1          -3.360      n/a       n/a        failed    n/a    n/a
slice, bank 0 regs free      5_1          n/a         n/a       n/a        801       n/a    n/a
slice, west pins, routed     6_final      +0.011      0         +0.030     0         0      389,254
slice, routed ECO            6_final eco  +0.011      0         +0.054     0         0      389,764
slice, sign-off (ECO)        6_final eco  +0.0108     0         +0.054     n/a       8      389,764
slice, ECO rerun, 10%        5_4 (eco)    stopped     n/a       n/a        n/a       723    n/a
slice, sign-off (patch)      6_final      +0.140      0         +0.054     n/a       0      389,858
chip, margins, routed        5_4 (drt)    +0.13       0         +0.09      n/a       0      n/a
chip, margins, repair route  5_1 eco      stopped     n/a       n/a        n/a       n/a    n/a
chip, probe 6 sign-off       6_final prb  +0.130      0         +0.088     n/a       0      522,545
chip, taps tree, scratch     4_cts        -0.039      n/a       +0.081     n/a       n/a    n/a
chip, taps GRT, scratch      5_1          +0.213      n/a       +0.037     0         n/a    n/a
slice, bands tree, scratch   4_cts        +0.359      0         +0.100     n/a       n/a    n/a
slice, bands GRT, scratch    5_1          +0.120      0         +0.101     0         n/a    665,552 *
slice, clean, first ECO      5_4 (eco)    stopped     n/a       n/a        n/a       n/a    n/a
slice, clean, ext. cleared   5_4 (eco)    stopped     n/a       n/a        n/a       211k   n/a
slice, clean, sign-off       6_final      -0.284      -0.426    +0.068     n/a       0      386,950
slice, clean, margins, eco   5_4 (eco)    +0.34       0         +0.07      n/a       0      n/a
slice, clean, second round   6_final      -0.326      -1.833    +0.073     n/a       0      387,679
slice, own GRT, sign-off     6_final      -0.028      -0.028    +0.077     n/a       0      389,363
slice, third round, probe    6_final prb  -0.118      -0.118    n/a        n/a       n/a    n/a
slice, first round, probe    6_final prb  +0.200      0         +0.073     n/a       n/a    n/a
slice, weak drivers, 1st     5_4 (eco)    +0.32       0         +0.04      n/a       0      n/a
slice, weak drivers, sign.   6_final      +0.520      0         +0.074     n/a       0      389,178
chip, new trees, GRT         5_1          -0.120      -0.24     +0.05      0         n/a    n/a
chip, reset feed, GRT        5_1          -0.985      -61.26    +0.05      0         n/a    n/a
chip, ties at pins, GRT      5_1          -0.586      -8.80     +0.08      0         n/a    n/a
chip, setup at slow alone    5_1 scratch  -0.59       -16.91    n/a        0         n/a    n/a
chip, critical nets 10%      5_1 scratch  -1.257      -25.01    +0.08      0         n/a    n/a
chip, no series buffers      4_cts scr.   stopped     n/a       n/a        n/a       n/a    n/a
chip, setup at slow, tree    4_cts        +0.051      0         +0.08      n/a       n/a    n/a
chip, setup at slow, GRT     5_1          +0.201      0         +0.08      0         n/a    n/a
chip, new trees, routed      5_4 (drt)    -0.05       -0.05     +0.05      n/a       0      n/a
chip, new trees, repair GRT  5_1 eco      +0.201      0         +0.05      0         n/a    n/a
chip, repair, wires kept     5_5 scratch  stopped     n/a       n/a        n/a       24k    n/a
chip, repair's new route     5_4 eco      n/a         n/a       n/a        n/a       0      n/a
chip, new route, probe       6_final prb  -0.201      -1.185    -0.010     n/a       0      516,710
chip, repair margins edit    5_5 scratch  +0.35       0         +0.10      n/a       n/a    n/a
chip, signed-off slice, CTS  4_cts        -2.575      -9.65     +0.08      n/a       n/a    n/a
chip, signed-off slice, GRT  5_1          -0.370      -1.12     +0.07      0         n/a    n/a
chip, words by name, place   3_3 scratch  n/a         n/a       n/a        n/a       n/a    n/a
chip, join after repair      3_5 scratch  -4.290      -108.2    n/a        n/a       n/a    n/a
chip, counter joined, place  3_5 scratch  -0.399      n/a       n/a        n/a       n/a    n/a
chip, counter joined, GRT    5_1          stopped     n/a       n/a        n/a       n/a    n/a
chip, legalizer reach        5_1 scratch  stopped     n/a       n/a        n/a       n/a    n/a
chip, repair stop caught     5_1          -0.141      -0.26     +0.012     0         n/a    n/a
chip, joined, routed         5_2 (drt)    n/a         n/a       n/a        n/a       0      n/a
chip, joined, antenna round  5_2 (drt)    stopped     n/a       n/a        n/a       92     n/a
chip, balance, probe route   5_5 scratch  n/a         n/a       n/a        n/a       n/a    n/a
chip, base route, no ant.    5_2 (drt)    n/a         n/a       n/a        n/a       0      n/a
chip, routed repair          5_5          +0.42       0         +0.10      n/a       n/a    n/a
chip, repaired, GRT          5_1 eco      +0.272      0         +0.036     0         n/a    n/a
chip, repaired, routed       5_2 eco      n/a         n/a       n/a        n/a       0      n/a
chip, sign-off, slack only   6_final prb  +0.348      0         +0.067     n/a       n/a    n/a
slice, make signoff          6_final      +0.520      0         +0.074     n/a       0      389,178
chip, make signoff           6_final      +0.348      0         +0.067     n/a       0      517,514
slice, release               6_final      +0.520      0         +0.074     n/a       0      389,178
chip, release                6_final      +0.348      0         +0.067     n/a       0      517,514
chip, final judge, SPEF      6_final      +0.348      0         +0.067     n/a       n/a    n/a
chip, corner layouts A-F     5_1 scratch  see record  n/a       n/a        0         n/a    n/a
chip 1.0.1, split count      4_cts        -2.298      -4.56     +0.080     n/a       n/a    n/a
chip 1.0.1, tree             4_cts        +0.029      0         +0.081     n/a       n/a    n/a
chip 1.0.1, GRT              5_1          +0.244      0         +0.075     0         n/a    n/a
chip 1.0.1, base route       5_2 (drt)    n/a         n/a       n/a        n/a       0      n/a
chip 1.0.1, repaired GRT     5_1 eco      +0.249      0         +0.074     0         n/a    n/a
chip 1.0.1, repaired route   5_2 eco      n/a         n/a       n/a        n/a       0      n/a
chip 1.0.1, join, stand-in   3_5 CI       n/a         n/a       n/a        n/a       n/a    n/a
chip 1.0.1, span join, CI    3_5 CI       n/a         n/a       n/a        n/a       n/a    n/a
chip 1.0.1, span join, view  4_cts        +0.031      0         +0.080     n/a       n/a    n/a
chip 1.0.1, mouths, CI       3_5 CI       n/a         n/a       n/a        n/a       n/a    n/a
chip 1.0.1, mouths, views    4_cts        -0.006      -0.01     +0.080     n/a       n/a    n/a
chip 1.0.1 3a1d8cf, tree     4_cts        +0.087      0         +0.080     n/a       n/a    n/a
chip 1.0.1 3a1d8cf, GRT      5_1          +0.259      0         +0.028     0         n/a    n/a
chip 1.0.1 3a1d8cf, route    5_2 (drt)    n/a         n/a       n/a        n/a       0      n/a
chip 1.0.1 3a1d8cf, rep.     5_2 eco      n/a         n/a       n/a        n/a       0      n/a
chip 1.0.1 two-cut, tree     4_cts        +0.133      0         +0.079     n/a       n/a    n/a
chip 1.0.1 two-cut, GRT      5_1          +0.189      0         +0.075     0         n/a    n/a
chip 1.0.1 two-cut, route    5_2 (drt)    n/a         n/a       n/a        n/a       0      n/a
chip 1.0.1 two-cut, rep GRT  5_1 eco      +0.205      0         +0.080     0         n/a    n/a
chip 1.0.1 two-cut, rep.     5_2 eco      n/a         n/a       n/a        n/a       0      n/a
chip 1.0.1 tree, addresses   4_cts runs   see record  n/a       n/a        n/a       n/a    n/a
chip 1.0.1 743097d, GRT      5_1          stopped     n/a       n/a        0         n/a    n/a
chip 1.0.1 93c7c2d, retry    5_1          stopped     n/a       n/a        0         n/a    n/a
chip 1.0.1 812ee89, tree     4_cts        +0.068      0         +0.079     n/a       n/a    n/a
chip 1.0.1 812ee89, GRT      5_1          +0.196      0         +0.062     0         n/a    n/a
chip 1.0.1 812ee89, route    5_2 (drt)    n/a         n/a       n/a        n/a       0      n/a
chip 1.0.1 812ee89, rep.     5_2 eco      n/a         n/a       n/a        n/a       0      n/a
chip 1.0.1 release, tree     4_cts        +0.130      0         +0.079     n/a       n/a    n/a
chip 1.0.1 release, GRT      5_1          +0.321      0         +0.079     0         n/a    n/a
chip 1.0.1 release, route    5_2 (drt)    n/a         n/a       n/a        n/a       0      n/a
chip 1.0.1 release, rep GRT  5_1 eco      +0.313      0         +0.080     0         n/a    n/a
chip 1.0.1 release, rep.     5_2 eco      n/a         n/a       n/a        n/a       0      n/a
chip 1.0.1 812ee89, sign.    6_final      grid fail   n/a       n/a        n/a       n/a    n/a
chip 1.0.1 release, sign.    6_final      +0.307      0         +0.013     n/a       0      518,973
slice mends, GRT             5_1          n/a         n/a       n/a        266       n/a    n/a
slice mends, M4 at 0%        5_1          n/a         n/a       n/a        176       n/a    n/a
slice mends, free channels   5_1          -0.475      -0.93     +0.102     0         n/a    n/a
slice final RTL, placement   3_5          +0.207      0         -0.017     n/a       n/a    n/a
slice final RTL, tree        4_cts        +0.319      0         +0.099     n/a       n/a    n/a
slice final RTL, GRT         5_1          -0.545      -1.28     +0.100     0         n/a    n/a
slice upper-band fence       3_5          -0.924      -4.42     -0.021     n/a       n/a    n/a
slice upper-band fence, GRT  5_1          -4.664      -89.89    +0.054     0         n/a    n/a
slice ties at macro pins     3_5          +0.161      0         -0.010     n/a       n/a    n/a
slice ties, tree             4_cts        +0.303      0         +0.091     n/a       n/a    n/a
slice GRT, chains removed    5_1          -5.906      n/a       n/a        n/a       n/a    n/a
slice final RTL, DRT         5_2          n/a         n/a       n/a        n/a       2      n/a
slice ties, GRT              5_1          +0.015      0         +0.100     0         n/a    n/a
slice ties, DRT, stopped     5_2          n/a         n/a       n/a        n/a       1      n/a
slice mouths clear, tree     4_cts        +0.315      0         +0.100     n/a       n/a    n/a
slice mouths clear, GRT      5_1          +0.080      0         +0.102     0         n/a    n/a
slice mouths clear, DRT      5_2          n/a         n/a       n/a        n/a       0      n/a
slice ECO, one thread        5_4 (eco)    stopped     n/a       n/a        n/a       n/a    n/a
slice mouths, ECO round 1    5_4 (eco)    -0.52       -0.86     +0.07      n/a       0      n/a
slice mouths, ECO round 2    5_4 (patch)  +0.29       0         +0.06      n/a       0      n/a
slice mouths, sign-off       6_final      +0.276      0         +0.037     n/a       0      395,634
chip stand-in, band 58.88    5_1          -1.135      -32.03    -0.111     0         n/a    n/a
chip Metal5, stand-in        5_1 probe    n/a         n/a       n/a        1         n/a    n/a
chip Metal5, band M3 0%      5_1 probe    n/a         n/a       n/a        17        n/a    n/a
chip Metal5, no routab.      5_1 probe    n/a         n/a       n/a        84        n/a    n/a
chip, placed slice views     5_1 probe    -1.403      -25.86    -0.049     0         n/a    n/a
chip, tree not buffering     5_1 probe    -0.402      -1.18     +0.078     0         n/a    n/a
chip, mended slice, tree     4_cts        -4.477      -107.42   +0.081     n/a       n/a    n/a
chip, mended slice, GRT      5_1          stopped     n/a       n/a        0         n/a    n/a
chip, GRT repair 8 rounds    5_1          -1.462      -23.48    -0.020     0         n/a    n/a
chip, first route            5_2 (drt)    -0.90       -6.57     +0.01      n/a       0      n/a
chip, first route, repair    5_1 eco      -2.215      -132.07   -0.11      0         n/a    n/a
chip, repair probe, no buf.  5_5 edit     -1.93       -21.94    +0.10      n/a       n/a    n/a
chip, buffer detours, GRT    5_1          -0.300      -5.50     +0.058     0         n/a    n/a
chip, buffer detours, route  5_2 (drt)    -0.11       -0.11     +0.01      n/a       0      n/a
chip, detours, repair GRT    5_1 eco      -0.722      -13.26    +0.031     0         n/a    n/a
chip, detours, repair        5_2 eco      n/a         n/a       n/a        n/a       0      n/a
chip, detours, sign-off      6_final      +0.094      0         +0.040     n/a       0      524,322
chip, 35c71c4 clean, repair  5_2 eco      stopped     n/a       n/a        n/a       n/a    n/a
probe, stale guides          5_2 probe    stopped     n/a       n/a        n/a       n/a    n/a
probe, moves in GRT          5_1 probe    n/a         n/a       n/a        n/a       n/a    n/a
slice, a0d925b clean, sign.  6_final      +0.276      0         +0.037     n/a       0      395,634
chip, a0d925b clean, route   5_2 (drt)    n/a         n/a       n/a        n/a       0      n/a
chip, a0d925b clean, repair  5_2 eco      n/a         n/a       n/a        n/a       0      n/a
chip, a0d925b clean, sign.   6_final      +0.094      0         +0.040     n/a       0      524,322
===========================  ===========  ==========  ========  =========  ========  =====  =============

Records
-------

* Slice synthesis and core size: the cell counts and the 52% sizing.
* Slice floorplan and power grid: macro placement and the grid without Metal5
  over the cells.
* Slice placement: timing at both placement stages and the checks through
  global placement.
* Event FIFO depth: the top's size at depths 8, 16 and 32 and the choice of 8.
* Slice clock tree and routing, Slice sign-off, Slice ECO: the tree, the
  antenna rounds of the detailed route, the sign-off misses and the ECO whose
  route did not converge.
* Chip scan, clock trees and routing: the chains, the receive spines, the host
  divider, the overflowing global route and the sign-off of the first pass.
* Chip floorplan rebuild: the mirrored slices, the channel blockages and
  pockets, the cells moved off the array, the corner buffers, the clock and
  reset trunks and the global routes that still overflow. The slack of its
  global-route rows is from the tree stage's judge (placement parasitics),
  since the global route stopped on its overflow. Its later sections (Tree
  stage fixes, Detailed route of the new tree, Routed repair, Sign-off of the
  repaired layout) record the tree stage's fixes, the two tree runs stopped
  on tx_clk_div hold, the partial sign-off of the new tree's route, the
  repair that the router could not route in place, the repair's global
  routes and the two recorded sign-off runs (SIGNOFF OPEN). Its sections
  Wire estimates, Detailed route with the corrected estimates and Sign-off
  of the detailed route, as a probe record the flow's wire values set to
  sign-off's extraction, the row halo, the branch buffers, the 2 h 38 min
  detailed route, the repair whose new route was stopped, and the probe
  sign-off of the detailed route with the own checks on it, and Repair
  margins at global route the 30% margins and their global route. The routed
  row's slack is the routed repair's reading on its extraction at three
  corners.
* Chip floorplan rebuild, sections Detailed route with the margins and Clock
  skew in the top: the 3 h 38 min route of the margins' global route, the
  routed repair's three slew misses and its stopped new route, the probe
  sign-off of that route (29 passed, electrical open on three snapshot
  buffer inputs), and the top's new clock trunks measured in a scratch build.
* Slice rebuild, section Clock skew: the clock nets across the track macro,
  the new tree measured in a scratch build, and a clean build of the slice
  with its faults (make order, DRT-1010) and its unrecorded sign-off.
* Chip floorplan rebuild, sections Routed repair without a new route, tried
  and New clock trees at global route: the wires kept through the routed
  repair (DRT-1010, then 24,436 markers), the cause of the snapshot buffer
  input slews, and the new trees' global routes with the reset synchronizer
  feed, the tie cells at the macro pins and the scratch trials, and
  sections Setup at the tree with the slow corner alone and Detailed route
  of the new trees. Their slack is the stage judge's at slow, one corner a
  session, except the routed row, which is the routed repair's reading.
* Slice rebuild, sections The second round's route and Rounds on a global
  route of their own: the clean builds' second rounds signed off, the
  rounds' estimate on a global route of their own, and a third round as a
  probe.
* Chip floorplan rebuild, sections The new route after the routed repair,
  signed off as a probe, and A counter split across the array: the probe
  sign-off of the new trees' layout, the routed repair's margins, and the
  chip on the signed-off slice's views with its drop counter joined and the
  global route's repair stop caught. The placement row is the placement
  judge's register-to-register reading.
* Slice rebuild, section Weak drivers in the rounds: the delay cells that the
  rounds took as fanout buffers, the first round signed off alone as a probe,
  and the rounds that strengthen weak drivers, whose layout is the slice's
  recorded sign-off (SIGNOFF PASS at ``fd50f30``).
* Chip floorplan rebuild, sections Clock balance on the route and Release
  1.0: the top's clock pins balanced again by the routed repair on its
  extraction, tried on the probe's route, the base route without its antenna
  repair, the chip built on the signed-off slice's views through its
  repaired route, and ``make signoff`` and ``signoff run --release`` at both
  levels on that build. The routed repair's row is its own reading on its
  estimates; the repaired global route's is the stage judge's.
* Release 1.0.1: where a clean build and the working build part, the global
  route's pin access on several threads, the stage inputs that the hashes
  missed, the chip built twice to equal files, the corner layouts tried at
  placement and global route (their slack is left out, since their slice
  views had no clock tree), the working build with the split count
  joined, the tree stage's dependence on the process's addresses, the
  global route's stop on the fixed environment's tree, the held markers of
  both builds' routes, and the release 1.0.1 build's sign-off.
* Functional mends and the chip's routing layers: the slice's global route on
  the mended RTL and the channels beside its track macro, the chip's Metal5
  routes and placement windows on CI's stand-in views, the unmeasured pixel's
  empty-shot count, and the slice's placement on the final RTL (rebuffer
  chains, an upper-band fence that was not kept, tie cells at the macro pins),
  the chip's band under the slices on CI's stand-in views, the channel mouths
  beside the slice's track macro and the slice's sign-off, and the chip on a
  placed slice's views (the tree stage's buffer chain) and on the signed-off
  slice's views (the global route's repair stopped on DPL-0036), then the
  chip's routes, repair and sign-off on those views with the repair rounds
  and the buffer chains' sinks moved. The slice's repair-round rows and the
  chip's route rows give the repair's reading on the extraction of the route
  it starts from, before its edits, and the markers of that route; the first
  route's repair was stopped in its detailed route. Its section Make signoff
  from a clean checkout records the routed repair's route stopped on a net
  that kept its first route's guides (DRT-0222), the two probes of guides
  and moved cells, and the clean build after the fix, whose routed repair
  routed clean and whose sign-offs repeat the recorded figures.
* Chip gate-level simulation: the 4 ns stop traced to the testbench's
  power-up reset, and the scan-window stop that remains.
* Slice rebuild: the slice with every signal pin on its west edge, the read
  registers at the macro pins, the clock tree moved to its sinks, and its
  sign-off.
* Chip floorplan and chip placement: the pad ring, strip sizing, the
  placer's abort on the forwarded clock net and the placed timing. The chip's
  TNS includes -4.91 ns on the scan_out ports, which now have registers of
  their own, and tx_data timed with an ideal tx_clk.

The chip's first synthesis was at depth 16 (23,531 instances). Hold before the
clock tree is shown as the placer leaves it. The sign-off rows' TNS is the sum
of the failing endpoints' slack, as the command prints it.
