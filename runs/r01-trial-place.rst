Run 1: trial netlist placed on the designed floorplan
=====================================================

Commit ``e5ac1a0``, ``make report``, 8 threads. This run decided the knot
count and showed that the RTL closes at placement with scan flops, clock
gates, OCV and uncertainty in.

Knot count
----------

The first synthesis at the slow corner, with the six SRAMs, gave 53,924 cells
with 33 knots. A second synthesis with ``GAMMA_KNOTS`` at 17 gave 49,185
cells, which comes nearest the planned 50,000, so the design was moved to 17
knots (commit ``fd65ce1``) before this run.

Result
------

From ``build/flow/place_report.txt`` (the flow's report stage):

.. code-block:: text

   Die  251.73 x 182.12 um
   Core 247.37 x 176.58 um at (2.16, 3.24)
   Cells 51160, cell area 7866 um2, SRAM area 16758 um2, utilization 56.4%
   Vt: LVT 15697, RVT 32033, SLVT 3430 (6.7% SLVT, limit 25%)
   Global placement overflow 0.1000, weighted congestion 1.2429, target density 0.62
   Legal placement: yes
   clk     setup WNS     -1.0 ps  TNS       -1.2 ps  2 failing endpoints
   clk     hold  WNS     -6.1 ps  TNS       -6.7 ps  2 failing endpoints
   axi_clk setup WNS      0.0 ps  TNS        0.0 ps  0 failing endpoints

The starting utilization at the floorplan was 54.1% with a core aspect of
1.401. The clocks are ideal at this stage. The worst clk path is a 13-bit
ripple carry chain of MAJ cells in the blue lane's voltage-to-code stage
(``threshold_sum.voltage[0]`` to ``voltage_code.excess_1[52]``, 794.8 ps
arrival against 793.8 ps required). The worst axi_clk path has 341.9 ps of
slack. The two hold misses are scan inputs, which the tree stage repairs.

The 17 chains hold 10,527 flops (16 chains of 652 or 653 on clk, one of 89 on
axi_clk). The four synchronizer flops are off the chains. The floorplan check
and the early sign-off pass on this database.

.. image:: r01-place.png
   :width: 600

In the picture the lanes are colored red, green and blue, the sense stages
amber, and other logic grey.

Weaknesses
----------

Synthesis is flat, so cell names do not keep their lane and the lanes are not
fenced in their regions. The blue lane sits mostly west of its own column,
beside the sense corridor, and the area east of the blue column is nearly
empty. Timing is met anyway at this stage. Whether the band between the green
and blue columns routes is judged at global routing.

The columns need 171.3 um of the 176.6 um core height, so a netlist about 10%
smaller would need a new floorplan.
