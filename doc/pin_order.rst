=====================
belitung-eq pin order
=====================

Every pin of both levels has a fixed place in its edge. Buses follow the order
of the neighbor they face: symbol index, then stream, then bit, LSB first. The
pin script spreads each group evenly over the routing tracks of its layer, so
exact coordinates are read from the LEF of each level. The order below does not
change with the outline.


Top level
=========

South edge
----------

The south edge holds 578 pins on M5, the ADC bus and then the FEC bus from west
to east, each with its valid at its west end. The ADC bus spans the four
feeder columns of the strip and the FEC bus the two decision columns.

.. list-table::
   :header-rows: 1

   * - Position from the west
     - Pin
   * - 0
     - ``adc_valid``
   * - 1 + j, j = 0 to 431
     - ``adc_data[j]``, with j = 18 i + 6 s + b for symbol i, stream s, bit b
   * - 433
     - ``fec_valid``
   * - 434 + j, j = 0 to 143
     - ``fec_data[j]``, with j = 6 i + 2 s + b for symbol i, stream s, Gray
       bit b

The bit index is already in symbol, stream and bit order, so each bus runs
from its LSB in the west to its MSB in the east. For example, the ADC bus
begins with ``adc_valid`` and then ``adc_data[0]`` to ``adc_data[5]`` (symbol
0, stream 0), ``adc_data[6]`` to ``adc_data[11]`` (symbol 0, stream 1), and so
on up to ``adc_data[431]`` (symbol 23, stream 2, bit 5). The FEC bus begins
with ``fec_valid``, then ``fec_data[0]`` and ``fec_data[1]`` (symbol 0, stream
0), and ends with ``fec_data[143]``.

West edge
---------

The west edge holds 108 pins on M4 beside the strip, from south to north: the
register port, the clocks, the resets and scan.

.. list-table::
   :header-rows: 1

   * - Position from the south
     - Pin
   * - 0
     - ``cfg_req``
   * - 1
     - ``cfg_we``
   * - 2 to 17
     - ``cfg_addr[0]`` to ``cfg_addr[15]``
   * - 18 to 49
     - ``cfg_wdata[0]`` to ``cfg_wdata[31]``
   * - 50
     - ``cfg_ack``
   * - 51 to 82
     - ``cfg_rdata[0]`` to ``cfg_rdata[31]``
   * - 83
     - ``cfg_clk``
   * - 84
     - ``clk``
   * - 85
     - ``cfg_rst_n``
   * - 86
     - ``rst_n``
   * - 87
     - ``scan_en``
   * - 88 to 97
     - ``scan_in[0]`` to ``scan_in[9]``
   * - 98 to 107
     - ``scan_out[0]`` to ``scan_out[9]``

The north and east edges have no pins.


Tile
====

The tile is described here as placed in the west column, unmirrored, with its
inner edge (the one facing the column channel) to the east.

South and north edges
---------------------

The south edge holds 495 data pins and 8 scan pins on M5. The data pins are
spread evenly, from west to east, over the M5 tracks that are clear of the M5
straps, in this order:

1. ``feed_s_in``, bit by bit, and within each bit lane by lane. Bit b of lanes
   0, 1, 2 and 3 are neighbors, then bit b+1 follows.
2. ``bc_s_in[0]`` to ``bc_s_in[70]``.
3. ``dec_s_out`` in the same way as the feed lanes, bit b of lanes 0 to 3
   side by side.

Lane l of a feed port holds bits 56 l to 56 l + 55, and lane l of a decision
port bits 50 l to 50 l + 49. The scan pins alternate ``scan_up_in[i]`` and
``scan_dn_out[i]`` for i = 0 to 3. Each takes the free track nearest the middle
of its own eighth of the edge, and the data pins skip those tracks.

Every north pin lies at the same x as the south pin of the tile above that it
connects to, so each crossing of a channel is a straight vertical wire.
``feed_n_out`` lane l sits above ``feed_s_in`` lane l, ``dec_n_in`` lane l above
``dec_s_out`` lane l, ``bc_n_out[b]`` above ``bc_s_in[b]``, ``scan_up_out[i]``
above ``scan_up_in[i]`` and ``scan_dn_in[i]`` above ``scan_dn_out[i]``. The
north edge holds 397 pins and has none above lane 3 of either bus.

Because the lanes of one bit are neighbors, a lane moves by one pin position as
it passes a tile. For example, bit 0 of ``feed_s_in`` lane 1 enters next to bit
0 of lane 0, is registered, and leaves as bit 0 of ``feed_n_out`` lane 0, above
the pin of lane 0. That is where the tile above has bit 0 of its own lane 0.

Inner edge
----------

``clk`` lies on the middle M4 track of the inner edge and ``scan_en`` ten
tracks below it. The west edge has no pins.

Placement in the columns
------------------------

The west column places the tile unmirrored. The east column places it mirrored
about the y axis (MY), so its pin order runs from east to west and both columns
face the column channel with ``clk`` and ``scan_en``. The column channel width
is chosen so that the mirrored pins lie on the same M5 tracks as the others.

Row 0 gets its south pins from the lane interface in the strip. Between rows
every south pin meets the north pin of the tile below at the same x, with these
exceptions:

- ``feed_s_in`` lane 3 of rows 1 to 3 has no driver and is tied low in the
  channel below the tile.
- ``dec_s_out`` lane 3 of rows 1 to 3 drives nothing.
- ``dec_n_in`` of row 3 is tied low in the north channel.
- ``scan_up_out[i]`` of row 3 turns around in the north channel into
  ``scan_dn_in[i]`` of the same tile.
- ``feed_n_out`` and ``bc_n_out`` of row 3 drive nothing.
