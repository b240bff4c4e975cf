DMU integration notes
=====================

These notes are for you if you place the DMU in the timing controller. The
block is one flat hard macro with six SRAMs inside. Its ports and registers
are described in the DMU interface description, and its function in the DMU
specification.

Clocks and resets
-----------------

``clk`` (841.8 ps) and ``axi_clk`` (1683.6 ps) must come from one source with
every rising edge of ``axi_clk`` aligned with a rising edge of ``clk``. Paths
between them are timed as synchronous paths, so the two clocks must not be
declared asynchronous at the chip level. Port budgets count from the mean
clock arrival at the block's registers.

``rst_n`` and ``axi_rst_n`` are synchronized inside the block and may be
driven asynchronously. Hold ``rst_n`` low for at least 64 ``clk`` cycles and
``axi_rst_n`` for at least 8 ``axi_clk`` cycles, with both clocks running.

The timing generator must delay its own syncs by 48 cycles, because the block
returns no syncs.

Edges and pin order
-------------------

The die is 253.26 x 180.90 um, with the core at (2.16, 3.24). Pins are placed by ``flow/pins.tcl`` in the order below,
each group spread evenly between the two coordinates given, on the tracks of
the layers named. Within a group the ports are in dictionary order of their
names, so bit 0 of a bus comes first and ``comp_wr_data[255]`` is followed by
``comp_wr_last``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Group, in order
     - Layers
     - From (um)
     - To (um)
   * - north
     - ``comp_wr_data[0..255]``, ``comp_wr_last``, ``comp_wr_line[0..11]``, ``comp_wr_ready``, ``comp_wr_valid``, west to east
     - M5
     - x = 29.38
     - x = 123.11
   * - north
     - ``sense_out_data[0..255]``, ``sense_out_valid``, west to east
     - M5 and M7 in turn
     - x = 150.19
     - x = 180.19
   * - south
     - ``sense_in_data[0..255]``, ``sense_in_valid``, west to east
     - M5 and M7 in turn
     - x = 150.19
     - x = 180.19
   * - west
     - ``s_axi_*``, south to north
     - M4
     - y = 10.26
     - y = 80.46
   * - west
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``scan_en``
     - M4
     - y = 85.72
     - y = 96.25
   * - west
     - ``pix_in_*``
     - M4
     - y = 101.52
     - y = 136.62
   * - west
     - ``scan_in*``, ``scan_out*``
     - M4
     - y = 141.88
     - y = 171.72
   * - east
     - ``pix_out_*``
     - M4
     - y = 55.89
     - y = 126.09

The sense bus enters on the south edge and leaves on the north edge at the
same x, so the compensation update engine and the sense receiver can line up
their own pins with it.

Power
-----

The supply pins are on M9. Signals use M1 to M7 only, so the chip can route
over the block on M8 and above where its own grid allows. The block's static
drop has not been measured yet. Its share of the drop budget must be agreed
with the chip level, because the drops of the levels add.

Views
-----

The hand-off views (GDS, LEF, Liberty at each corner, netlist, SPEF and SDC)
are not built yet, because the block is not routed.
