.. Generated in part by scripts/exceptions_record.py: the table below is its output.

Timing exceptions
=================

Every exception command of ``constraints/spc.sdc`` with the endpoints that it covers in func and in shift, as
the audit of the whole sign-off run counted them. The run is ``make signoff`` from a clean clone at commit
41b7a60 (``runs/signoff-full.rst``, fourth run), whose figures equal those of the third run. You regenerate
the table with:

.. code-block:: text

   python3 scripts/exceptions_record.py --run build/signoff-full

The script reads the audit of ``timing/func/SS`` and ``timing/shift/SS`` and fails unless the covers add up
to the run's ``excepted_endpoints``. A line that runs once for each reset input or each lane is listed once for
each call. Each call counts every endpoint that it reaches, so an endpoint under a maximum delay and its hold
false path counts twice: the covers add up to 834 in func and 5,772 in shift, the run's 6,606. The reasons,
and the checks that stand in for the timing that each exception removes, are in the Colesberg-SPC
specification, section Constraints.

.. list-table::
   :header-rows: 1

   * - Line
     - Command
     - Options
     - From
     - To
     - Func
     - Shift
     - Note
   * - 47
     - set_case_analysis
     - [get_ports scan_en]
     -
     -
     - held at 0
     - held at 1
     - sign-off only
   * - 49
     - set_case_analysis
     - [get_ports test_mode]
     -
     -
     - held at 0
     - held at 1
     - sign-off only
   * - 132
     - set_max_delay
     - 600 -ignore_clock_latency
     - [get_ports {scan_en test_mode}]
     -
     -
     -
     - layout only, not read in sign-off
   * - 134
     - set_false_path
     - -hold
     - [get_ports {scan_en test_mode}]
     -
     -
     -
     - layout only, not read in sign-off
   * - 142
     - set_max_delay
     - 600 -ignore_clock_latency
     - [get_ports core_rst_n]
     -
     - 24
     - 2,283
     -
   * - 142
     - set_max_delay
     - 600 -ignore_clock_latency
     - [get_ports lane_rst_n0]
     -
     - 5
     - 49
     -
   * - 142
     - set_max_delay
     - 600 -ignore_clock_latency
     - [get_ports lane_rst_n1]
     -
     - 5
     - 49
     -
   * - 142
     - set_max_delay
     - 600 -ignore_clock_latency
     - [get_ports lane_rst_n2]
     -
     - 5
     - 49
     -
   * - 142
     - set_max_delay
     - 600 -ignore_clock_latency
     - [get_ports lane_rst_n3]
     -
     - 5
     - 49
     -
   * - 142
     - set_max_delay
     - 600 -ignore_clock_latency
     - [get_ports presetn]
     -
     - 3
     - 37
     -
   * - 145
     - set_false_path
     - -hold
     - [get_ports core_rst_n]
     -
     - 24
     - 2,283
     -
   * - 145
     - set_false_path
     - -hold
     - [get_ports lane_rst_n0]
     -
     - 5
     - 49
     -
   * - 145
     - set_false_path
     - -hold
     - [get_ports lane_rst_n1]
     -
     - 5
     - 49
     -
   * - 145
     - set_false_path
     - -hold
     - [get_ports lane_rst_n2]
     -
     - 5
     - 49
     -
   * - 145
     - set_false_path
     - -hold
     - [get_ports lane_rst_n3]
     -
     - 5
     - 49
     -
   * - 145
     - set_false_path
     - -hold
     - [get_ports presetn]
     -
     - 3
     - 37
     -
   * - 152
     - set_max_delay
     - 600 -ignore_clock_latency
     - [get_clocks lane_clk0]
     - [get_clocks core_clk]
     - 9
     - 9
     -
   * - 152
     - set_max_delay
     - 600 -ignore_clock_latency
     - [get_clocks lane_clk1]
     - [get_clocks core_clk]
     - 9
     - 9
     -
   * - 152
     - set_max_delay
     - 600 -ignore_clock_latency
     - [get_clocks lane_clk2]
     - [get_clocks core_clk]
     - 9
     - 9
     -
   * - 152
     - set_max_delay
     - 600 -ignore_clock_latency
     - [get_clocks lane_clk3]
     - [get_clocks core_clk]
     - 9
     - 9
     -
   * - 154
     - set_false_path
     - -hold
     - [get_clocks lane_clk0]
     - [get_clocks core_clk]
     - 9
     - 9
     -
   * - 154
     - set_false_path
     - -hold
     - [get_clocks lane_clk1]
     - [get_clocks core_clk]
     - 9
     - 9
     -
   * - 154
     - set_false_path
     - -hold
     - [get_clocks lane_clk2]
     - [get_clocks core_clk]
     - 9
     - 9
     -
   * - 154
     - set_false_path
     - -hold
     - [get_clocks lane_clk3]
     - [get_clocks core_clk]
     - 9
     - 9
     -
   * - 157
     - set_max_delay
     - 600 -ignore_clock_latency
     - [get_clocks core_clk]
     - [get_clocks lane_clk0]
     - 64
     - 64
     -
   * - 157
     - set_max_delay
     - 600 -ignore_clock_latency
     - [get_clocks core_clk]
     - [get_clocks lane_clk1]
     - 64
     - 64
     -
   * - 157
     - set_max_delay
     - 600 -ignore_clock_latency
     - [get_clocks core_clk]
     - [get_clocks lane_clk2]
     - 64
     - 64
     -
   * - 157
     - set_max_delay
     - 600 -ignore_clock_latency
     - [get_clocks core_clk]
     - [get_clocks lane_clk3]
     - 64
     - 64
     -
   * - 159
     - set_false_path
     - -hold
     - [get_clocks core_clk]
     - [get_clocks lane_clk0]
     - 64
     - 64
     -
   * - 159
     - set_false_path
     - -hold
     - [get_clocks core_clk]
     - [get_clocks lane_clk1]
     - 64
     - 64
     -
   * - 159
     - set_false_path
     - -hold
     - [get_clocks core_clk]
     - [get_clocks lane_clk2]
     - 64
     - 64
     -
   * - 159
     - set_false_path
     - -hold
     - [get_clocks core_clk]
     - [get_clocks lane_clk3]
     - 64
     - 64
     -
   * - 162
     - set_max_delay
     - 600 -ignore_clock_latency
     - [get_clocks pclk]
     - [get_clocks core_clk]
     - 44
     - 44
     -
   * - 164
     - set_false_path
     - -hold
     - [get_clocks pclk]
     - [get_clocks core_clk]
     - 44
     - 44
     -
   * - 166
     - set_max_delay
     - 600 -ignore_clock_latency
     - [get_clocks core_clk]
     - [get_clocks pclk]
     - 34
     - 34
     -
   * - 168
     - set_false_path
     - -hold
     - [get_clocks core_clk]
     - [get_clocks pclk]
     - 34
     - 34
     -

Endpoints covered, from the 'covers' rows of the audits in signoff-full/timing/func/SS and signoff-full/timing/shift/SS: 834 in func and 5,772 in shift, 6,606 in all, which is the run's excepted_endpoints (6,606). Each call counts every endpoint that it reaches, so an endpoint covered by a maximum delay and by its hold false path counts twice, and one reached from two reset ports counts once for each.

The 10 path exception lines that sign-off reads make 32 calls in each mode, and the 2 layout-only lines none. The timer merges calls of one kind and value into 14 commands in func and 14 in shift (effective.sdc), the run's exceptions figure (14). The run's 61,712 timed endpoints are the distinct endpoints timed for setup in each mode added up: 30,860 in func and 30,852 in shift.
