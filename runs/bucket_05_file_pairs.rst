=========================================================
Partition floorplan: register files in back-to-back pairs
=========================================================

The partition was built again from synthesis with one more M5 strap pair
every 3.2 um, to meet the static drop beside lane 3's register file (run
bucket_04_route). At global route the slow corner then missed by 219 ps
before repair and by 176 ps after it, against +25 ps after the clock tree.
Routing at 42 tracks gave the same picture (-240 ps before repair, -123 ps
after it), so the straps were not the cause.

The worst paths ran from lane 2's read data register to its result register.
The read data register sat east of lane 2's register file, and the first
gate of the path west of it, in the space between the files of lanes 1 and 2::

    read_data[10]  SDFHx1  at x = 61.7 um   (file of lane 2: x = 52.2 to 60.5 um)
    _28492_        NOR2x1  at x = 47.0 um
    QN load at global route 21.8 fF (7.9 fF estimated at placement)

The file blocks M1 to M4, and M5, the partition's top layer, runs north and
south, so no layer crosses a file from east to west. The placer takes the
wire straight across and the router takes it round the file's north end, 70
um and more. With every file at the west edge of its column and its pins
facing east, each space between two files was shared by the lane whose pins
faced into it and by the next lane, whose file stood in the way.

The files now stand in back-to-back pairs: lane 0's at the west edge of its
column and lane 1's at the east edge (mirrored, pins facing west), and the
same for lanes 2 and 3. Lanes 0 and 1 share the space between their files,
as do lanes 2 and 3, and no lane has a file between its logic and its own
file's pins. Lane 3's file stands at the partition's east edge, so the ports
begin north of its keep-out. The straps were set again for the new file
edges (3.312 um, no rail more than 1 um from a strap beside a keep-out).

Slow corner, with the flow's parasitic estimates at each stage:

=============================  ===============  ===============
Figure                         Files by column  Files in pairs
=============================  ===============  ===============
Placement WNS (ps)             +111.2           +104.3
Clock tree, after repair (ps)  +24.6            +74.3
Global route, before repair    -218.8           +45.4
Global route, after repair     -176.0           +14.4
Fast hold after global route   -60.3            +11.7
=============================  ===============  ===============

The first column is the build with straps every 3.168 um and the files by
column. The register-file figures rest on its typical-only timing view and
are estimates.
