=====================================
Floorplan proof of the turned SRAMs
=====================================

1. Purpose
==========

Turning the eight SRAMs by 90 degrees was the first risk of the floorplan.
Their ring turns with them, so its met4 sides run east to west, and the signal
pins on met4 must be reached from the 79 um channels. Both were checked on the
first floorplan before the rest of the flow was built.

2. Set-up
=========

The check used a throw-away netlist, not kept in the repository, with the
port list of ``mle``, the eight SRAMs under the instance names of the strip
(``u_ctx0``, ``u_ctx1``, ``u_bmp``, ``u_ack``, ``u_pay0`` to ``u_pay3``) and one
flop on each SRAM signal pin, fed from the input ports and driving the output
ports. It ran through the flow's own floorplan, macro, tap, power grid, scan
and placement scripts. Its cells are few, so the starting utilization was set
to 0.366 to give the outline that the synthesized design is planned to give.

The outline and strip came out as follows.

============================  =====================================
Item                          Value
============================  =====================================
Core                          3969.3 x 1321.9 um (5.247 mm2)
Channels                      79.12 um, nine including both ends
Context SRAMs (R270)          bottom at y = 430.25 um
Payload buffers (R90)         bottom at y = 321.45 um
Soft blockages                18, at both mouths of every channel
============================  =====================================

3. Orientation
==============

The kit's SRAMs carry port 0 on their south and west edges and port 1 on
their north and east edges when unturned. R90 moves west to south and south
to east, so the payload buffers have the port 0 controls on the south edge,
the port 0 data on the east edge and port 1 to the north and west. R270 moves
west to north, so the context SRAMs have the read-write port controls on the
north edge. The check script reads the side of ``csb0`` from the placed
shapes and found it south on every payload buffer and north on every context
SRAM.

4. Power connection
===================

The first grid had a met5 strap laid on each ring side in a grid of its own
for each macro. Those straps reached no other shape of the grid, and the grid
reported them cut off::

   [WARNING PSM-9098] Cut off from the main part of net VSS: 8 part(s) with 0 cell and 8 block pins.

The fix places the met5 straps of the block grid in pairs, ground then power
3.4 um apart, and places each SRAM at the height where one pair lies on the
bottom met4 sides of its ring. The met5 pieces over a macro then abut the
straps in the channels on either side. check_power_grid on the floorplan gave::

   [INFO PSM-0040] All shapes on net VSS are connected.
   [INFO PSM-0040] All shapes on net VDD are connected.

The table below compares the two grids.

======================  =====================  =====================
Grid                    Separate SRAM straps   Aligned met5 pairs
======================  =====================  =====================
SRAM rings connected    0 of 8                 8 of 8
check_power_grid VDD    fails                  connected
check_power_grid VSS    fails                  connected
======================  =====================  =====================

Only the bottom sides of each ring receive vias. The top sides do not line up
with a pair, and the ring itself joins them. Static IR drop was not computed.

5. Pin access
=============

After global placement and detailed placement, a global route on met1 to met4
with 30% capacity reduction on every layer gave::

   [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.

Every SRAM signal pin on a net of two or more pins (814 of 976) got route
guides. The other 162 are ``dout`` pins whose capture flops had no reader and
were removed as dead logic, so their nets have a single pin.

6. Not checked
==============

The route was global only. Detailed routing into the met4 pins on the turned
edges, antenna repair and DRC were not run, and the clock had no tree. The
netlist had under 1,000 flops, so the congestion of the real design in the
channels remains to be seen at its first global route.
