Power 3: where the power and area of release 1.2 go
=====================================================

Release 1.2 added 7,782 cells and 1,409 flip-flops to release 1.1 (``runs/synth-5.rst``). At full
load ``make power`` rose from 41.26 to 46.28 mW and its clock group from 7.63 to 9.51 mW
(check-7 and check-9). This run splits the power of the three loads by unit, clock branch and
register group, and the cells and area of both syntheses by unit. Nothing in the design was
changed.

The figures come from the build folders of the two ``make signoff`` runs that the release records name:
release 1.1 from a clean checkout of 667b8b1 (the layout of signoff-7, ``final.odb`` with MD5 sum
``5b4a14dc``) and release 1.2 from 49e2b06 (signoff-9, ``5aec90c8``). Each folder holds the
``make power`` results of check-7 and check-9. Both syntheses ran with the same script, TAPS = 6
and 8 threads. They are the netlists of synth-5 (31,134 and 38,916 cells, macros included). The
constraints and the power scripts are the same at both commits. Each release was read with::

   make power-groups BUILD=<release build folder> POWER_GROUPS_DIR=build/power-groups/rel12

The command reads the inputs of the finished ``make power`` run and never rebuilds them. These
inputs are the layout, the netlist written from it, the extraction in
``build/checks/parasitics/final.spef``, the split SRAM views, and the activity and macro tables of
``build/handoff/power``. Each release took under a minute on 4 threads. Release 1.2 gave::

   power_groups: workload 46.281 mW in the rows, 46.282 mW in the power check
   power_groups: quarter 15.365 mW in the rows, 15.368 mW in the power check
   power_groups: idle 3.295 mW in the rows, 3.294 mW in the power check
   power_groups: PASS

How the cells are attributed
----------------------------

``scripts/cell_units.py`` reads a flat netlist and gives every cell a row. Registers, clock gates
and macros belong to the unit in their hierarchical name. The clock tree is followed from ``clk``
and ``tck`` through buffers and clock gates, and each tree buffer belongs to the branch below the
last gate above it. A root clock gate's row holds the gate and the logic of its enable.

The netlists name most combinational cells by number, and the layout names its repair cells by
purpose, so every other cell is attributed by its connections. A cell belongs to the one unit
whose registers, macros or gate enables it feeds. Failing that, it belongs to the one unit whose
registers feed it, or else to the one unit that it both reads and writes. A cell that feeds only
scan and reset pins counts as scan and reset nets. What is left is not attributed. It holds 120
of the 38,901 standard cells of the 1.2 synthesis, and 0.046 mW at full load. Of the 46.28 mW of
the 1.2 layout at full load, 9.7 mW rests on connections, 23.0 mW on names and 13.5 mW is counted
macro access.

In ``u_fifo_control`` and ``u_scheduler`` each register cell gives its RTL register. Synthesis
names some registers after the port that they drive, so ``unclaimed_counts`` is ``unclaimed_q``,
``drop`` is ``drop_q`` and ``deadlines`` holds ``deadline_q`` with every tenth bit a
``measured_q``. The logic of these two units is named by the registers of the unit that it feeds
and reads:

- Per-carrier logic feeds the registers of one carrier alone: hold multiplexers, increments and
  the carrier decode.
- The selection of ``start_q`` and ``age_q`` feeds the stamps of several carriers and reads
  ``start_q`` or ``age_q``. It is the 64-way selection by ``sample_carrier`` with the span, the
  measured flag and the deadline.
- The tick and age step logic feeds the stamps of several carriers and reads neither.
- The counter selection feeds the counters of several carriers: the lookups by
  ``sample_carrier``, the acceptance and the slot.
- The first stage of the pick tree feeds ``group_key_q`` and ``group_lane_q`` alone. The second
  stage reads them and includes the claim.

How the power is split
----------------------

``scripts/power_groups.tcl`` reads the same views, layout, constraints, parasitics and activity as
the counted session of ``make power``. It times each load twice: as it ran, and with every net but
the clock nets held at its duty without switching. The second timing gives each register's clock
pin power, and the difference between the two is data power. Clock tree rows are clock pin power
whole. The macro rows add the access power that ``make power`` counted, so they are estimates
that rest on the SRAM views' scalar access energies. That access power counts as data. The rows
must add up to the timer's total and to that of ``make power`` within 0.1%, or the script
fails.

By unit
-------

Full load, ``+test=workload``. Leakage is 0.011 and 0.013 mW in all, and no row exceeds 0.002 mW.

.. csv-table::
   :header: "Row (mW)", "1.1 internal", "1.1 switching", "1.1 total", "1.1 clock pin", "1.2 internal", "1.2 switching", "1.2 total", "1.2 clock pin"
   :widths: 30, 8, 8, 8, 8, 8, 8, 8, 8

   "``u_fifo_control``", "1.932", "0.061", "1.993", "1.897", "4.980", "0.150", "5.132", "4.899"
   "``u_scheduler``", "0.608", "0.043", "0.652", "0.556", "0.750", "0.049", "0.800", "0.685"
   "``u_interpolator``", "4.630", "4.770", "9.402", "1.858", "4.613", "4.746", "9.361", "1.851"
   "``u_coefficient_store``", "0.394", "0.460", "0.854", "0.241", "0.402", "0.495", "0.897", "0.240"
   "``u_context_store``", "0.113", "0.050", "0.164", "0.024", "0.115", "0.052", "0.168", "0.024"
   "``u_gardner_detector``", "0.723", "0.304", "1.028", "0.495", "0.733", "0.316", "1.049", "0.493"
   "``u_nco``", "0.447", "0.110", "0.557", "0.357", "0.448", "0.130", "0.578", "0.357"
   "``u_loop_filter``", "0.337", "0.125", "0.463", "0.255", "0.337", "0.121", "0.458", "0.255"
   "``u_read_mux``", "0.219", "0.273", "0.492", "0.116", "0.211", "0.264", "0.475", "0.115"
   "``u_burst_processor``, rest", "0.390", "0.076", "0.466", "0.302", "0.387", "0.085", "0.473", "0.301"
   "``g_bank[*].u_fifo_bank``", "1.147", "1.386", "2.534", "0.783", "1.123", "1.206", "2.331", "0.784"
   "``u_input_stage``", "0.204", "0.374", "0.578", "0.082", "0.196", "0.409", "0.605", "0.082"
   "``u_config_decoder``", "0.020", "0.115", "0.135", "0.000", "0.021", "0.097", "0.119", "0.000"
   "``u_output_stage``", "0.213", "0.099", "0.312", "0.119", "0.212", "0.102", "0.313", "0.118"
   "``u_tap_controller``", "0.062", "0.000", "0.062", "0.055", "0.063", "0.000", "0.064", "0.056"
   "``u_mbist_controller``", "0.005", "0.000", "0.005", "0.000", "0.010", "0.000", "0.010", "0.000"
   "``u_*_reset_sync``", "0.016", "0.000", "0.016", "0.015", "0.016", "0.000", "0.016", "0.015"
   "``u_fifo_gate``", "0.004", "0.004", "0.007", "0.007", "0.003", "0.003", "0.006", "0.006"
   "``u_stamp_gate``", "", "", "", "", "0.004", "0.004", "0.008", "0.006"
   "``u_config_gate``", "0.002", "0.000", "0.002", "0.002", "0.002", "0.000", "0.002", "0.002"
   "``u_output_gate``", "0.004", "0.003", "0.006", "0.005", "0.004", "0.006", "0.011", "0.005"
   "``u_bist_gate``", "0.002", "0.000", "0.002", "0.002", "0.002", "0.000", "0.002", "0.002"
   "Tree, ``clk`` ungated", "0.717", "0.880", "1.597", "1.597", "0.836", "0.972", "1.808", "1.808"
   "Tree, ``u_fifo_gate``", "1.076", "1.335", "2.411", "2.411", "1.051", "1.257", "2.308", "2.308"
   "Tree, ``u_stamp_gate``", "", "", "", "", "0.969", "1.227", "2.197", "2.196"
   "Tree, ``u_pipe_gate``", "1.548", "1.665", "3.213", "3.213", "1.154", "1.622", "2.776", "2.776"
   "Tree, ``u_output_gate``", "0.117", "0.063", "0.180", "0.180", "0.105", "0.064", "0.168", "0.168"
   "Tree, ``u_config_gate``", "0.000", "0.000", "0.000", "0.000", "0.000", "0.000", "0.000", "0.000"
   "Tree, ``u_bist_gate``", "0.000", "0.000", "0.000", "0.000", "0.000", "0.000", "0.000", "0.000"
   "Tree, ``u_capture_gate`` (8)", "0.054", "0.043", "0.097", "0.097", "0.044", "0.039", "0.083", "0.083"
   "Tree, ``u_word_gate``", "0.011", "0.011", "0.022", "0.022", "0.012", "0.011", "0.023", "0.023"
   "Tree, ``tck``", "0.037", "0.030", "0.068", "0.068", "0.056", "0.037", "0.093", "0.093"
   "Tree, ``u_snapshot_gate``", "0.000", "0.000", "0.000", "0.000", "0.000", "0.000", "0.000", "0.000"
   "Macros, FIFO banks (8)", "8.125", "0.008", "8.135", "0.000", "8.126", "0.010", "8.138", "0.000"
   "Macros, coefficients (2)", "4.177", "0.019", "4.196", "0.000", "4.179", "0.013", "4.192", "0.000"
   "Macros, context (5)", "1.513", "0.005", "1.518", "0.000", "1.502", "0.004", "1.507", "0.000"
   "Scan and reset nets", "0.031", "0.030", "0.062", "0.000", "0.040", "0.025", "0.066", "0.000"
   "Not attributed", "0.008", "0.026", "0.034", "0.000", "0.010", "0.037", "0.046", "0.000"
   "Total", "28.884", "12.368", "41.263", "14.759", "32.715", "13.554", "46.282", "19.751"

Quarter load and idle, total and clock pin power.

.. csv-table::
   :header: "Row (mW)", "Quarter 1.1 total", "clock pin", "Quarter 1.2 total", "clock pin", "Idle 1.1 total", "clock pin", "Idle 1.2 total", "clock pin"
   :widths: 30, 8, 8, 8, 8, 8, 8, 8, 8

   "``u_fifo_control``", "0.942", "0.851", "1.829", "1.618", "0.006", "0.004", "0.070", "0.039"
   "``u_scheduler``", "0.582", "0.554", "0.717", "0.683", "0.552", "0.551", "0.678", "0.677"
   "``u_interpolator``", "2.308", "0.475", "2.300", "0.473", "0.002", "0.000", "0.002", "0.000"
   "``u_coefficient_store``", "0.246", "0.082", "0.256", "0.082", "0.030", "0.027", "0.030", "0.027"
   "``u_context_store``", "0.042", "0.009", "0.043", "0.009", "0.007", "0.004", "0.007", "0.004"
   "``u_gardner_detector``", "0.262", "0.126", "0.268", "0.126", "0.000", "0.000", "0.000", "0.000"
   "``u_nco``", "0.139", "0.091", "0.145", "0.091", "0.000", "0.000", "0.000", "0.000"
   "``u_loop_filter``", "0.124", "0.065", "0.122", "0.065", "0.000", "0.000", "0.000", "0.000"
   "``u_read_mux``", "0.170", "0.075", "0.165", "0.075", "0.061", "0.061", "0.061", "0.061"
   "``u_burst_processor``, rest", "0.120", "0.078", "0.123", "0.078", "0.002", "0.002", "0.002", "0.002"
   "``g_bank[*].u_fifo_bank``", "1.092", "0.357", "1.012", "0.357", "0.079", "0.035", "0.075", "0.035"
   "``u_input_stage``", "0.338", "0.081", "0.357", "0.081", "0.103", "0.081", "0.104", "0.081"
   "``u_config_decoder``", "0.065", "0.000", "0.059", "0.000", "0.065", "0.046", "0.065", "0.046"
   "``u_output_stage``", "0.079", "0.030", "0.079", "0.030", "0.000", "0.000", "0.000", "0.000"
   "``u_tap_controller``", "0.057", "0.055", "0.059", "0.056", "0.055", "0.055", "0.056", "0.056"
   "``u_mbist_controller``", "0.001", "0.000", "0.003", "0.000", "0.000", "0.000", "0.000", "0.000"
   "``u_*_reset_sync``", "0.015", "0.015", "0.015", "0.015", "0.015", "0.015", "0.015", "0.015"
   "``u_fifo_gate``", "0.011", "0.004", "0.011", "0.004", "0.002", "0.002", "0.002", "0.002"
   "``u_stamp_gate``", "", "", "0.007", "0.003", "", "", "0.002", "0.002"
   "``u_config_gate``", "0.002", "0.002", "0.002", "0.002", "0.002", "0.002", "0.002", "0.002"
   "``u_output_gate``", "0.003", "0.003", "0.004", "0.003", "0.002", "0.002", "0.002", "0.002"
   "``u_bist_gate``", "0.002", "0.002", "0.002", "0.002", "0.002", "0.002", "0.002", "0.002"
   "Tree, ``clk`` ungated", "1.597", "1.597", "1.808", "1.808", "1.597", "1.597", "1.808", "1.808"
   "Tree, ``u_fifo_gate``", "1.091", "1.091", "1.044", "1.043", "0.005", "0.005", "0.005", "0.005"
   "Tree, ``u_stamp_gate``", "", "", "0.549", "0.549", "", "", "0.000", "0.000"
   "Tree, ``u_pipe_gate``", "0.822", "0.822", "0.710", "0.710", "0.000", "0.000", "0.000", "0.000"
   "Tree, ``u_output_gate``", "0.045", "0.045", "0.043", "0.043", "0.000", "0.000", "0.000", "0.000"
   "Tree, ``u_config_gate``", "0.000", "0.000", "0.000", "0.000", "0.042", "0.042", "0.042", "0.042"
   "Tree, ``u_bist_gate``", "0.000", "0.000", "0.000", "0.000", "0.000", "0.000", "0.000", "0.000"
   "Tree, ``u_capture_gate`` (8)", "0.024", "0.024", "0.021", "0.021", "0.000", "0.000", "0.000", "0.000"
   "Tree, ``u_word_gate``", "0.005", "0.005", "0.006", "0.006", "0.000", "0.000", "0.000", "0.000"
   "Tree, ``tck``", "0.068", "0.068", "0.093", "0.093", "0.068", "0.068", "0.093", "0.093"
   "Tree, ``u_snapshot_gate``", "0.000", "0.000", "0.000", "0.000", "0.000", "0.000", "0.000", "0.000"
   "Macros, FIFO banks (8)", "2.035", "0.000", "2.036", "0.000", "0.003", "0.000", "0.003", "0.000"
   "Macros, coefficients (2)", "1.065", "0.000", "1.061", "0.000", "0.095", "0.000", "0.095", "0.000"
   "Macros, context (5)", "0.377", "0.000", "0.376", "0.000", "0.069", "0.000", "0.069", "0.000"
   "Scan and reset nets", "0.018", "0.000", "0.023", "0.000", "0.001", "0.000", "0.003", "0.000"
   "Not attributed", "0.015", "0.000", "0.020", "0.000", "0.001", "0.000", "0.001", "0.000"
   "Total", "13.764", "6.607", "15.368", "8.126", "2.864", "2.601", "3.294", "3.001"

The main branches of the layouts hold these buffers and registers
(``build/power-groups/*/layout_cells.txt``):

.. csv-table::
   :header: "Branch", "1.1 buffers", "1.1 registers", "1.2 buffers", "1.2 registers"

   "``clk`` ungated, with 46 macro clocks", "119", "313", "132", "378"
   "``u_fifo_gate``", "181", "1,040", "184", "1,040"
   "``u_stamp_gate``", "", "", "209", "1,344"
   "``u_pipe_gate``", "261", "1,585", "258", "1,585"

By register group
-----------------

Full load. The cells of the logic rows are the layout's, buffers included, and their data
column is their whole power.

.. csv-table::
   :header: "Register or logic (mW)", "1.1 flops or cells", "1.2 flops or cells", "1.1 clock pin", "1.2 clock pin", "1.1 data", "1.2 data"
   :widths: 34, 9, 9, 9, 9, 9, 9

   "FIFO: ``head_q``", "64", "64", "0.159", "0.159", "0.000", "0.000"
   "FIFO: ``claimed_q``", "128", "128", "0.313", "0.313", "0.001", "0.001"
   "FIFO: ``unclaimed_q``", "448", "448", "1.108", "1.108", "0.020", "0.015"
   "FIFO: ``enabled_q``", "64", "64", "0.161", "0.161", "0.002", "0.001"
   "FIFO: ``drop_q``", "64", "64", "0.156", "0.156", "0.001", "0.002"
   "FIFO: ``start_q``", "", "576", "", "1.278", "", "0.010"
   "FIFO: ``age_q``", "", "128", "", "0.280", "", "0.001"
   "FIFO: ``deadline_q``", "", "576", "", "1.266", "", "0.002"
   "FIFO: ``measured_q``", "", "64", "", "0.143", "", "0.000"
   "FIFO: ``time_q``", "", "14", "", "0.035", "", "0.011"
   "FIFO: Per-carrier logic, counters", "2,664 cells", "2,479 cells", "", "", "0.013", "0.015"
   "FIFO: Per-carrier logic, stamps", "", "3,487 cells", "", "", "", "0.006"
   "FIFO: Per-carrier logic, both", "", "71 cells", "", "", "", "0.018"
   "FIFO: Counter selection and acceptance", "711 cells", "716 cells", "", "", "0.058", "0.065"
   "FIFO: Selection of ``start_q`` and ``age_q``, deadline", "", "744 cells", "", "", "", "0.047"
   "FIFO: Tick and age step", "", "355 cells", "", "", "", "0.034"
   "FIFO: Cycle counter logic", "", "26 cells", "", "", "", "0.003"
   "FIFO: Logic to other units", "1 cell", "", "", "", "0.000", ""
   "Scheduler: ``group_key_q``", "64", "104", "0.158", "0.258", "0.001", "0.000"
   "Scheduler: ``group_lane_q``", "24", "24", "0.059", "0.059", "0.000", "0.001"
   "Scheduler: ``last_pick_q``", "6", "6", "0.015", "0.015", "0.000", "0.000"
   "Scheduler: ``settle_q``", "2", "2", "0.005", "0.005", "0.001", "0.001"
   "Scheduler: Burst slot registers", "42", "42", "0.101", "0.101", "0.019", "0.015"
   "Scheduler: Issue and read token registers", "29", "29", "0.070", "0.070", "0.033", "0.030"
   "Scheduler: Counter and context port registers", "58", "69", "0.142", "0.169", "0.004", "0.024"
   "Scheduler: Pick tree, first stage", "2,375 cells", "4,038 cells", "", "", "0.005", "0.005"
   "Scheduler: Pick tree, second stage and claim", "473 cells", "768 cells", "", "", "0.007", "0.007"
   "Scheduler: Logic of slots, tokens and ports", "333 cells", "401 cells", "", "", "0.021", "0.030"
   "Scheduler: Logic to other units", "9 cells", "8 cells", "", "", "0.002", "0.001"

Quarter load.

.. csv-table::
   :header: "Register or logic (mW)", "1.1 clock pin", "1.2 clock pin", "1.1 data", "1.2 data"
   :widths: 34, 9, 9, 9, 9

   "FIFO: ``head_q``", "0.071", "0.071", "0.000", "0.000"
   "FIFO: ``claimed_q``", "0.141", "0.141", "0.000", "0.001"
   "FIFO: ``unclaimed_q``", "0.497", "0.496", "0.007", "0.004"
   "FIFO: ``enabled_q``", "0.071", "0.071", "0.002", "0.000"
   "FIFO: ``drop_q``", "0.071", "0.071", "0.001", "0.001"
   "FIFO: ``start_q``", "", "0.314", "", "0.006"
   "FIFO: ``age_q``", "", "0.070", "", "0.001"
   "FIFO: ``deadline_q``", "", "0.314", "", "0.001"
   "FIFO: ``measured_q``", "", "0.035", "", "0.000"
   "FIFO: ``time_q``", "", "0.035", "", "0.011"
   "FIFO: Per-carrier logic, counters", "", "", "0.004", "0.006"
   "FIFO: Per-carrier logic, stamps", "", "", "", "0.003"
   "FIFO: Per-carrier logic, both", "", "", "", "0.005"
   "FIFO: Counter selection and acceptance", "", "", "0.077", "0.076"
   "FIFO: Selection of ``start_q`` and ``age_q``, deadline", "", "", "", "0.071"
   "FIFO: Tick and age step", "", "", "", "0.020"
   "FIFO: Cycle counter logic", "", "", "", "0.003"
   "FIFO: Logic to other units", "", "", "0.000", ""
   "Scheduler: ``group_key_q``", "0.157", "0.256", "0.000", "0.001"
   "Scheduler: ``group_lane_q``", "0.059", "0.059", "0.000", "0.000"
   "Scheduler: ``last_pick_q``", "0.015", "0.015", "0.000", "0.000"
   "Scheduler: ``settle_q``", "0.005", "0.005", "0.000", "0.000"
   "Scheduler: Burst slot registers", "0.101", "0.101", "0.005", "0.003"
   "Scheduler: Issue and read token registers", "0.070", "0.070", "0.008", "0.008"
   "Scheduler: Counter and context port registers", "0.141", "0.169", "0.000", "0.006"
   "Scheduler: Pick tree, first stage", "", "", "0.002", "0.003"
   "Scheduler: Pick tree, second stage and claim", "", "", "0.002", "0.003"
   "Scheduler: Logic of slots, tokens and ports", "", "", "0.006", "0.008"
   "Scheduler: Logic to other units", "", "", "0.000", "0.000"

Idle.

.. csv-table::
   :header: "Register or logic (mW)", "1.1 clock pin", "1.2 clock pin", "1.1 data", "1.2 data"
   :widths: 34, 9, 9, 9, 9

   "FIFO: ``head_q``", "0.000", "0.000", "0.000", "0.000"
   "FIFO: ``claimed_q``", "0.001", "0.001", "0.000", "0.000"
   "FIFO: ``unclaimed_q``", "0.002", "0.002", "0.000", "0.000"
   "FIFO: ``enabled_q``", "0.000", "0.000", "0.000", "0.000"
   "FIFO: ``drop_q``", "0.000", "0.000", "0.000", "0.000"
   "FIFO: ``start_q``", "", "0.000", "", "0.004"
   "FIFO: ``age_q``", "", "0.000", "", "0.001"
   "FIFO: ``deadline_q``", "", "0.000", "", "0.000"
   "FIFO: ``measured_q``", "", "0.000", "", "0.000"
   "FIFO: ``time_q``", "", "0.035", "", "0.011"
   "FIFO: Per-carrier logic, counters", "", "", "0.000", "0.000"
   "FIFO: Per-carrier logic, stamps", "", "", "", "0.000"
   "FIFO: Per-carrier logic, both", "", "", "", "0.000"
   "FIFO: Counter selection and acceptance", "", "", "0.000", "0.001"
   "FIFO: Selection of ``start_q`` and ``age_q``, deadline", "", "", "", "0.005"
   "FIFO: Tick and age step", "", "", "", "0.004"
   "FIFO: Cycle counter logic", "", "", "", "0.003"
   "FIFO: Logic to other units", "", "", "0.000", ""
   "Scheduler: ``group_key_q``", "0.156", "0.255", "0.000", "0.000"
   "Scheduler: ``group_lane_q``", "0.059", "0.059", "0.000", "0.000"
   "Scheduler: ``last_pick_q``", "0.015", "0.015", "0.000", "0.000"
   "Scheduler: ``settle_q``", "0.005", "0.005", "0.000", "0.000"
   "Scheduler: Burst slot registers", "0.098", "0.098", "0.000", "0.000"
   "Scheduler: Issue and read token registers", "0.068", "0.068", "0.000", "0.000"
   "Scheduler: Counter and context port registers", "0.140", "0.167", "0.000", "0.000"
   "Scheduler: Pick tree, first stage", "", "", "0.000", "0.000"
   "Scheduler: Pick tree, second stage and claim", "", "", "0.000", "0.000"
   "Scheduler: Logic of slots, tokens and ports", "", "", "0.000", "0.000"
   "Scheduler: Logic to other units", "", "", "0.000", "0.000"

Cells and area by unit
----------------------

From the synthesized netlists (``build/synth/kottayam_str.v``), areas from the slow Liberty views.
Synthesis maps multiplexers into AND-OR-invert cells, so the mux column counts only the few
``sg13g2_mux2`` cells. The macros (15, 1,558,625 um2) are the same in both.

.. csv-table::
   :header: "Unit", "1.1 flops", "1.1 clock gates", "1.1 muxes", "1.1 cells", "1.1 area (um2)", "1.2 flops", "1.2 clock gates", "1.2 muxes", "1.2 cells", "1.2 area (um2)"
   :widths: 30, 8, 8, 8, 8, 8, 8, 8, 8, 8, 8

   "``u_fifo_control``", "768", "0", "0", "4,039", "67,719", "2,126", "0", "1", "9,604", "170,465"
   "``u_scheduler``", "225", "0", "0", "3,390", "38,451", "276", "0", "0", "5,402", "61,860"
   "``u_interpolator``", "834", "0", "0", "13,013", "155,810", "834", "0", "0", "13,103", "156,776"
   "``u_coefficient_store``", "143", "0", "0", "668", "11,228", "143", "0", "0", "688", "11,444"
   "``u_context_store``", "331", "1", "0", "831", "21,221", "331", "1", "0", "832", "21,238"
   "``u_gardner_detector``", "222", "0", "0", "2,228", "29,845", "222", "0", "0", "2,242", "29,958"
   "``u_nco``", "161", "0", "0", "795", "13,782", "161", "0", "0", "809", "13,927"
   "``u_loop_filter``", "115", "0", "0", "1,103", "14,859", "115", "0", "0", "1,111", "14,982"
   "``u_read_mux``", "49", "0", "0", "353", "5,286", "49", "0", "0", "352", "5,357"
   "``u_burst_processor``, rest", "133", "1", "0", "162", "6,762", "133", "1", "0", "157", "6,773"
   "``g_bank[*].u_fifo_bank``", "824", "8", "0", "1,912", "50,552", "824", "8", "0", "1,916", "50,888"
   "``u_input_stage``", "33", "0", "0", "242", "3,195", "33", "0", "0", "283", "3,649"
   "``u_config_decoder``", "319", "0", "0", "1,134", "22,696", "319", "0", "0", "1,135", "22,985"
   "``u_output_stage``", "65", "0", "0", "232", "4,668", "65", "0", "0", "231", "4,672"
   "``u_tap_controller``", "188", "1", "0", "564", "12,429", "188", "1", "0", "572", "12,501"
   "``u_mbist_controller``", "65", "0", "0", "322", "5,501", "65", "0", "0", "315", "5,430"
   "``u_*_reset_sync``", "6", "0", "0", "6", "294", "6", "0", "0", "6", "294"
   "``u_fifo_gate``", "0", "1", "0", "3", "51", "0", "1", "0", "3", "49"
   "``u_stamp_gate``", "", "", "", "", "", "0", "1", "0", "4", "53"
   "``u_config_gate``", "0", "1", "0", "2", "40", "0", "1", "0", "2", "40"
   "``u_output_gate``", "0", "1", "0", "2", "40", "0", "1", "0", "2", "40"
   "``u_bist_gate``", "0", "1", "0", "2", "40", "0", "1", "0", "2", "40"
   "Scan and reset nets", "0", "0", "4", "9", "114", "0", "0", "4", "9", "114"
   "Not attributed", "0", "0", "0", "106", "865", "0", "0", "0", "120", "1,034"
   "``tck`` inverter", "0", "0", "0", "1", "5", "0", "0", "0", "1", "5"
   "Standard cells", "4,481", "15", "4", "31,119", "465,454", "5,890", "16", "5", "38,901", "594,575"

.. csv-table::
   :header: "Register or logic", "1.1 cells", "1.2 cells", "1.1 area (um2)", "1.2 area (um2)"
   :widths: 40, 10, 10, 10, 10

   "FIFO: ``head_q``", "64", "64", "3,135", "3,135"
   "FIFO: ``claimed_q``", "128", "128", "6,271", "6,271"
   "FIFO: ``unclaimed_q``", "448", "448", "21,947", "21,972"
   "FIFO: ``enabled_q``", "64", "64", "3,135", "3,135"
   "FIFO: ``drop_q``", "64", "64", "3,135", "3,135"
   "FIFO: ``start_q``", "", "576", "", "28,218"
   "FIFO: ``age_q``", "", "128", "", "6,271"
   "FIFO: ``deadline_q``", "", "576", "", "28,234"
   "FIFO: ``measured_q``", "", "64", "", "3,135"
   "FIFO: ``time_q``", "", "14", "", "686"
   "FIFO: Per-carrier logic, counters", "2,644", "2,444", "23,805", "23,119"
   "FIFO: Per-carrier logic, stamps", "", "3,418", "", "27,406"
   "FIFO: Per-carrier logic, both", "", "70", "", "541"
   "FIFO: Counter selection and acceptance", "627", "679", "6,291", "6,864"
   "FIFO: Selection of ``start_q`` and ``age_q``, deadline", "", "648", "", "6,520"
   "FIFO: Tick and age step", "", "193", "", "1,553"
   "FIFO: Cycle counter logic", "", "26", "", "270"
   "Scheduler: ``group_key_q``", "64", "104", "3,135", "5,097"
   "Scheduler: ``group_lane_q``", "24", "24", "1,176", "1,176"
   "Scheduler: ``last_pick_q``", "6", "6", "299", "305"
   "Scheduler: ``settle_q``", "2", "2", "98", "98"
   "Scheduler: Burst slot registers", "42", "42", "2,058", "2,058"
   "Scheduler: Issue and read token registers", "29", "29", "1,422", "1,421"
   "Scheduler: Counter and context port registers", "58", "69", "2,841", "3,380"
   "Scheduler: Pick tree, first stage", "2,383", "4,015", "20,258", "37,793"
   "Scheduler: Pick tree, second stage and claim", "459", "722", "4,325", "6,788"
   "Scheduler: Logic of slots, tokens and ports", "312", "383", "2,768", "3,704"
   "Scheduler: Logic to other units", "11", "6", "71", "42"

Where the growth goes
---------------------

At full load the block grows by 5.02 mW. The stamp registers (``start_q``, ``age_q``,
``deadline_q`` and ``measured_q``, 1,344 flip-flops below ``u_stamp_gate``) take 2.97 mW at their
clock pins and 0.013 mW of data power, and the tree of their branch takes 2.20 mW. That is 5.18
mW, more than the whole growth. The gate is enabled by every sample beat
(``sample_valid | age_step``), so its clock runs in 89% of the cycles at full load (8,193
transitions in the 40,090 ns window). Each carrier's stamps change only at the first and the
32nd sample of a half.

The rest of the growth is small. The ungated ``clk`` tree grows by 0.21 mW, since it has 65 more
registers (51 of the scheduler and the 14 of ``time_q``) and the stamp gate. The scheduler grows
by 0.15 mW, nearly all the clock pins of the 40 new ``group_key_q`` bits (0.10 mW) and of
``free_carrier`` and ``free_count``. Its pick tree of 4,806 cells takes 0.012 mW. The new logic of
``u_fifo_control`` takes 0.11 mW and ``time_q`` 0.046 mW. Against this, the rows of units whose
RTL did not change take 0.71 mW less in all. The ``u_pipe_gate`` tree takes 0.44 mW less with the
same 1,585 registers and the same gate activity, because the tree builder placed 231
``sg13g2_buf_4`` leaves where release 1.1 had 116 ``sg13g2_buf_8``. The FIFO banks' standard cells
take 0.20 mW less and the ``u_fifo_gate`` tree 0.10 mW less. The causes of these two were not
examined.

In the timer's groups, the clock group grows by 1.88 mW: 2.20 mW of stamp tree and 0.24 mW of
``clk`` and ``tck`` tree against 0.54 mW less in the ``u_pipe_gate`` and ``u_fifo_gate`` trees.
The sequential group grows by 3.16 mW, which is the stamp registers, ``time_q`` and the
scheduler's new registers. The combinational group stays at 9.785 mW, where 0.13 mW of new logic
meets 0.20 mW less in the FIFO banks.

At quarter load the block grows by 1.60 mW (13.76 to 15.37 mW). The stamp gate runs in 22% of
the cycles, so the stamp clock pins take 0.73 mW and their tree 0.55 mW. The ``clk`` tree adds
0.21 mW, the scheduler 0.14 mW, and the new logic of ``u_fifo_control`` with ``time_q`` 0.16 mW. The
other rows give back 0.21 mW, mostly in the ``u_pipe_gate`` tree (0.11 mW) and the banks (0.08
mW). Idle grows by 0.43 mW (2.86 to 3.29 mW). The stamp branch is off, with 2 transitions in the
window, and the growth is the ungated clock: 0.21 mW in the ``clk`` tree, 0.13 mW in the
scheduler's registers, 0.064 mW in ``u_fifo_control`` (0.046 mW of it ``time_q``) and 0.03 mW in
the ``tck`` tree. The ratios move from 6.9% to 7.1% (idle) and from 33.4% to 33.2% (quarter).

In area, ``u_fifo_control`` grows by 5,565 cells and 102,746 um2. Its stamp flip-flops take 65,858
um2, their per-carrier hold logic 3,418 cells and 27,406 um2, and the 64-way selection 648 cells
and 6,520 um2. The scheduler grows by 2,012 cells and 23,409 um2. The first stage of the pick
tree takes 1,632 cells and 17,535 um2 of that, the second stage 263 cells and 2,463 um2, and the
40 wider key bits 1,961 um2. The other 205 cells (2,966 um2) lie in units whose RTL did not
change, mostly the interpolator (90) and the input stage (41), and show how synthesis maps them a
little differently.

Checks seen to fail
-------------------

``make power-groups`` on a build folder without a layout stopped with::

   power_groups: build/flow/final.odb is missing; the layout and make power come first

With a copy of 1.2's ``build/handoff/power`` as ``POWER_DIR``, in which one line of
``quarter.saif`` had ``(TC zero)``, the script stopped at that load::

   power_groups: cannot read /tmp/pg/bad/activity/quarter.saif: STA-0169
   power_groups: FAIL

With the net of that line renamed instead, it stopped with
``power_groups: quarter activity leaves 1 driven nets without activity``. With the copy's
``workload.rpt`` total changed to 45.282 mW, it stopped with
``power_groups: workload rows add up to 46.281 mW, the power check found 45.282 mW``.
``scripts/cell_units.py`` stopped on a netlist with a pin that its cell lacks, on a connection of
two nets without braces, on a register of ``u_fifo_control`` without a group and on a
combinational loop, each with ``cell_units: FAIL``.

The SAIF annotation of ``make power`` moved into ``scripts/saif_activity.tcl``, which both
scripts source. The counted session on both releases' inputs wrote the same ``power.rpt``, load
reports and macro tables as before.

Not done
--------

Sign-off's power grew from 45.99 mW (signoff-7) to 53.42 mW (signoff-9), by 2.4 mW more than
``make power``. This was not analysed here. Sign-off gives a scan flip-flop's clock pin about
twice the energy that the project's session gives (``runs/power-2.rst``), and most of the new
flip-flops are clocked. The causes of the smaller ``u_pipe_gate`` and ``u_fifo_gate`` trees and of
the banks' lower power in the 1.2 layout were not examined. Glitch power is left out, as in ``make
power``. No change to the design was tried.
