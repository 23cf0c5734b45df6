Slice floorplan and power grid
==============================

The three SRAMs are found by master name and given their role by instance path
(``u_bank0``, ``u_track``, ``u_bank1``), then placed and locked before the macro placer runs,
which then has nothing to do.

.. code-block:: text

   Macro bank0 u_bank0.u_macro at (84.96, 848.90) R0
   Macro track u_track.u_macro at (84.96, 578.92) R0
   Macro bank1 u_bank1.u_macro at (84.96, 3.78) MX
   [INFO MPL-0017] No unfixed macros.

Bank 0 and bank 1 are flush with the core's top and bottom edges, the track macro leaves a
quarter of the cell band above it for bank 0's event datapath, and 80 um stay free beside each
macro end. Rows within the 10 um halo of a macro are cut.

Grid with Metal5 straps over the cells
--------------------------------------

The first grid had Metal1 rails, Metal5 straps (2 um, 50.4 um pitch) and TopMetal1 straps over
the whole core, with the rails joined to TopMetal1 by stacked vias. It failed:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (4.8000, 158.5400) - (949.4400, 177.8800) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

Each unconnected channel lay around a Metal5 strap. The rails run in the same direction as
Metal5, so they can reach the grid only through the stacks under TopMetal1, and a Metal5 strap of
either net blocks the stack there. We took Metal5 out of the core grid. It now carries supply
only over the SRAMs, in a macro grid, and stays free for signals over the cells.

SRAM grid
---------

The SRAM supplies (``VDD!``, ``VDDARRAY!``, ``VSS!``) are upright Metal4 pins. Metal5 straps of
3 um at a 12 um pitch cross them and join the TopMetal1 straps above. With the straps offset by
2 um, 128 crossings ended 0.03 um into a ``VDDARRAY!`` pin and got no via
(``[WARNING PDN-0110] No via inserted between Metal4 and Metal5``). An offset of 4 um gives a
clean grid.

The worst access in the fast corner's Liberty is 89.6 pJ, so a macro draws at most 9.3 mA at
137.5 MHz and 1.32 V. At the LEF's 0.4 mA a Via4 cut that needs 24 cuts on each rail. The grid
has far more:

========  ========  ========  ========
Rail      u_bank0   u_track   u_bank1
========  ========  ========  ========
VDD       23,304    23,304    24,072
VSS       24,480    24,480    24,480
========  ========  ========  ========

Not checked yet: static IR drop (1.0% inside the slice is the specification's share) and DC
current density on the TopMetal1 straps, which need the routed design.
