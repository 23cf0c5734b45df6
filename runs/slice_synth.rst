Slice synthesis and core size
=============================

The slice is synthesized flat by the ORFS flow with the slang front end, the area script of ABC
(``ABC_AREA = 1``) and the slow corner's Liberty, SRAM views included. The core is then sized
from the netlist as the floorplan stage will see it.

Cell count
----------

The first synthesis of the slice RTL gave 18,941 cells (3 macros, 1,247 ABC buffers). The
RTL has moved on since. The current netlist is counted below.

.. code-block:: text

   19647 5.62E+05 cells
   Chip area for module '\trk_slice': 561599.911200
     of which used for sequential elements: 129771.331200 (23.11%)

==============================================  ==========  ====================
Netlist                                         Instances   Cell area (um2)
==============================================  ==========  ====================
synthesis (3 macros, 1,374 ABC buffers)         19,647      282,058
floorplan, after tie split, buffer removal      21,113      327,817
and scan replacement
detailed placement (repair and hold buffers)    23,151      345,008
==============================================  ==========  ====================

Every flop of the kit has a reset pin. The 2,412 flops without a reset each get a tie cell in
the floorplan stage (``Inserted 2412 tie sg13g2_tiehi instances``), and scan replacement takes
each of the 2,649 flops from 49 to 64 um2. Together they add more area than the 1,374 removed
ABC buffers give back, so the core cannot be sized from the synthesis report.

Logic alone (18,270 cells without the ABC buffers) is above the plan's 15,000 for the slice.

Core size
---------

``flow/slice/size_core.tcl`` repeats the floorplan stage's netlist steps (dead logic, tie split,
buffer removal, ``scan_replace``) on the synthesized database and measures the cell area.

.. code-block:: text

   Core sizing: cell area 327816.7 um2, macro area 279541.6 um2, core 944.64 x 963.90 um
   (963.29 rounded to rows), utilization 0.5195

The width is the macro width (784.48 um) plus an 80 um channel at each end, on the 0.48 um
site grid. The height follows from the plan's utilization, cell area over core area less macro
area:

* core area = 327,817 / 0.52 + 279,542 = 909,959 um2
* height = 909,959 / 944.64 = 963.29 um, rounded up to 255 rows of 3.78 um = 963.90 um
* utilization = 327,817 / (944.64 x 963.90 - 279,542) = 0.5195

The die adds 4.8 um in x and 3.78 um in y on each side, 954.24 x 971.46 um.
