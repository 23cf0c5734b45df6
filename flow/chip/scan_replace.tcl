# SCAN FLOPS
# Every flop becomes its scan twin before the power grid, since scan_replace crashes on IHP once the
# grid is built. The chains are stitched after global placement.
scan_replace

# scan_replace builds new instances, so the exceptions read before it lose their flops and pins, and
# some would widen to a whole clock. The stage therefore hands on the constraints file itself, which
# the next stage reads against the new instances.
proc orfs_write_sdc {output_file} {
  file copy -force $::env(CHIP_SDC) $output_file
}
