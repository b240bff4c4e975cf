Run 2: clock trees and global routing
=====================================

The placed database of run 1 was carried through clock tree synthesis, timing
repair at both corners and global routing, with the stage files
``flow/cts.mk`` and ``flow/route.mk`` and the hooks ``flow/cts_prepare.tcl``,
``flow/cts_finish.tcl`` and ``flow/groute_finish.tcl``, 8 threads. This run
decided that the next pass needs a balanced tree and table registers kept
near their lanes before detailed routing is worth judging.

Figures
-------

From ``build/flow/cts_report.txt`` after the tree and its repair:

.. code-block:: text

   slow clk     10440 registers, insertion delay mean 386.5 ps, 282.9 to 495.4 ps, spread 212.5 ps, 41 crossing registers at 417.9 ps
   slow axi_clk    91 registers, insertion delay mean 450.4 ps, 448.7 to 451.5 ps, spread 2.8 ps, 89 crossing registers at 450.4 ps
   fast clk     10440 registers, insertion delay mean 231.9 ps, 168.4 to 286.1 ps, spread 117.6 ps, 41 crossing registers at 255.9 ps
   Worst clock slew at a register, slow corner: 85.6 ps at u_sense.exit_valid$_DFF_P_/CLK
   After repair
   slow setup WNS    -46.8 ps  TNS     -415.7 ps  28 failing endpoints
   slow hold  WNS     15.2 ps  TNS        0.0 ps  0 failing endpoints
   fast hold  WNS      5.8 ps  TNS        0.0 ps  0 failing endpoints

From ``build/flow/groute_report.txt`` after global routing and its repair:

.. code-block:: text

   Cells 65792, cell area 9218 um2, LVT 17033, RVT 42933, SLVT 5826 (8.9% SLVT, limit 25%)
   slow setup WNS   -133.6 ps  TNS    -4946.5 ps  161 failing endpoints
   slow hold  WNS    -19.3 ps  TNS      -19.3 ps  1 failing endpoints
   fast hold  WNS    -11.2 ps  TNS      -40.8 ps  7 failing endpoints

The global router reported no overflow on any layer (21.6% of the M2 to M7
resources used). Hold repair of the scan paths added about 10,000 buffers,
which is most of the growth from 51,160 to 65,792 cells. The ``axi_clk``
crossing registers sit 32.5 ps after the ``clk`` crossing registers at the
slow corner, against the plan's 30 ps.

Diagnosis
---------

The worst path at global routing runs between two neighbouring stages of the
blue lane's voltage-to-code unit. Its data path fits the period, but its
launch clock arrives at 548.0 ps and its capture clock at 385.5 ps:

.. code-block:: text

   Startpoint: u_blue.u_lane.voltage_code.reached_1[1]$_DFF_P_
   Endpoint: u_blue.u_lane.voltage_code.mantissa_2[11]$_DFF_P_
     406.5 ^ wire12358/Y (BUFx3_ASAP7_75t_SL)
     452.1 ^ wire12357/Y (BUFx12f_ASAP7_75t_SL)
     486.8 ^ max_length12356/Y (BUFx6f_ASAP7_75t_SL)
     516.4 ^ wire12355/Y (BUFx3_ASAP7_75t_SL)
     548.0 ^ u_blue.u_lane.voltage_code.reached_1[1]$_DFF_P_/CLK
    1320.8   data arrival time
    1187.1   data required time
    -133.6   slack (VIOLATED)

The ``wire`` and ``max_length`` buffers on the launch branch were added by
``repair_clock_nets -max_wire_length 40`` after the tree was built. On this
branch they add about 145 ps, and the capture branch has none. An earlier
trial of the tree in this session gave a spread of 152.8 ps at the slow
corner, against 212.5 ps here. The step was there because the
gated table registers are spread over up to 100 um: flat synthesis loses the
table modules, so the placer scatters each table word's flops, and the gated
leaf nets became long.

Of the 161 failing endpoints at global routing, 61 start at a blue tap
register (``u_config.u_tables_blue.g_tap``) and end at the blue lane's
``excess_1``. These are static table paths that cross from where the placer
put the tables to the blue lane. Most others are inside the voltage-to-code
units of the blue and red lanes (``reached_1`` to ``mantissa_2``, ``excess_2``
to ``sum_3``), where skew of the kind above adds to a full stage. Nine start at
``scan_en``, which the flow's constraints leave free so that shift paths get
hold repair.

Next pass
---------

* Keep the table registers of each color near its lane, by placement regions
  on the table modules' registers, so that the gated leaf nets are short and
  the tree needs no buffering after it is built.
* Build the tree without ``repair_clock_nets`` after it, and compare the
  spread at the slow corner with this run's 212.5 ps.
* Judge the result at global routing again before any detailed route.

Detailed routing of this database was started on 8 threads and stopped
during its second iteration, because it could not finish in the session. Its
first iteration left this many markers:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 23968.
   [INFO DRT-0267] cpu time = 07:26:11, elapsed time = 00:57:28, memory = 23930.49 (MB), peak = 25476.11 (MB)

With setup 133.6 ps short, this route was started against the rule of judging
at global routing first. The next pass repeats it only once global routing
meets timing.
