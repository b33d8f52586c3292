=================================================
r15 Router tile, where the hold buffers come from
=================================================

A scratch session rebuilt the tree of r12 on the placed tile (same options,
no balance step) and counted the endpoints within 10 ps of a hold miss at
the fast corner, then stitched each scan chain again after the tree: the
chain keeps its flops, which are visited one clock leaf at a time (nearest
leaf first, nearest flop within the leaf), so that consecutive flops share
a leaf net wherever the chain allows.

::

   HOLD before: endpoints under 10 ps 8030 (SI 3193), TNS -97360 ps (SI -26154), WNS -84.3
   HOLD before non-SI: from input ports 4837, from registers 0
   chain 0: 1894 flops, 377 leaf groups   (chains 1 to 3: 370, 413, 447)
   HOLD after: endpoints under 10 ps 5461 (SI 624), TNS -76661 ps (SI -5454), WNS -84.3
   HOLD after non-SI: from input ports 4837, from registers 0

Two causes account for the 10,223 hold buffers of r12:

- Scan paths between leaves. Stitching by leaf after the tree cuts the
  scan inputs near a hold miss from 3,193 to 624 and their negative slack
  from 26.2 ns to 5.5 ns.
- Input pins. Every other endpoint near a miss starts at a tile input,
  because the tile's budget gives its inputs a minimum delay of 0 against
  the mean clock arrival, while most registers behind the pins (the VC
  slots, fed from the flit pins through one buffer) are clocked after the
  mean. A neighbour tile or the top's retiming drives each of these pins
  from a register, so a minimum of its clock-to-output at the fast corner
  is a sound budget, to be confirmed by flat timing.

Neither change is in the flow yet. Both bear on the tile's area, and so on
the outline of specification 4.4. Not run: the repair after either change.
