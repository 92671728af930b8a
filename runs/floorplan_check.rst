Floorplan and scan target check
===============================

``make check-floorplan`` reads the placed partition and holds it to the
floorplan and scan targets: outline and utilization, the macro row and its
orientations, keep-outs around the macros, pin sides and layers, the flow's
top routing layer, scan flops and the test enable of every clock gate.

Its first run on the placed partition reported sixteen clock gates whose test
enable did not come from ``scan_en``. Placement had buffered the port, so the
script now follows the net back through buffers to its port. The partition
then passed::

    outline 255.96 x 103.41 um, utilization 50.6%, 8 macros, 2633 flops
    3408 items checked, 0 findings
    PASS sbuf_bank floorplan and scan targets

To see it fail, we wrote a copy of the placed database with the first macro
turned from MY to R0 and ``wr_valid`` moved to the west edge. The script
exited with an error::

    3408 items checked, 3 findings
    FAIL macro u_ram0.u_macro is R0, its place in the row needs MY
    FAIL cell place3151 lies within 1.0 um of macro u_ram0.u_macro
    FAIL pin wr_valid is on the west side, its interface belongs on the south side

The top level is not checked yet, because it has not been placed.
