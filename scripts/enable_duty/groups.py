# register groups: name, clock, registers (flattened names below the dut), enable, sync reset
# Every Yosys $dffe or $sdffe group of 16 or more bits is listed, and the 2-bit ctrl register with it.
# Each sweep counter is two Yosys groups, bits [15:1] (enable !sweep_due, reset sweep_here |
# core_reset | !sweep_enable) and bit 0 (enable sweep_here | !sweep_due), so it is measured by
# the one load condition that covers both.

control = "u_control."

groups = [
    ("table access capture", "core_clk",
     ["u_table_access.target", "u_table_access.access_write", "u_table_access.access_index",
      "u_table_access.access_wdata", "u_table_access.access_wmask"],
     "u_table_access.capture", ""),
    ("table access acknowledge data", "core_clk",
     ["u_table_access.acknowledge_rdata", "u_table_access.acknowledge_error"],
     "u_table_access.target_done", ""),
    ("label write port", "core_clk",
     ["u_label_lookup.write_address", "u_label_lookup.write_data"],
     "u_label_lookup.access_store", ""),
    ("group write port", "core_clk",
     ["u_group_select.write_address", "u_group_select.write_data"],
     "u_group_select.access_store", ""),
    ("path write port", "core_clk",
     ["u_path_lookup.write_address", "u_path_lookup.write_data"],
     "u_path_lookup.access_store", ""),
    ("label access read data", "core_clk", ["u_label_lookup.access_rdata"], "u_label_lookup.access_read_2", ""),
    ("group access read data", "core_clk", ["u_group_select.access_rdata"], "u_group_select.access_read_2", ""),
    ("path access read data", "core_clk", ["u_path_lookup.access_rdata"], "u_path_lookup.access_read_2", ""),
]

for lane in range(4):
    groups.append((
        f"sweep counter lane {lane}", "core_clk",
        [f"u_bucket_stage.lane[{lane}].sweep_count"],
        f"u_bucket_stage.lane[{lane}].sweep_here | !u_bucket_stage.lane[{lane}].sweep_due",
        "u_bucket_stage.core_reset | !u_bucket_stage.sweep_enable"))

groups += [
    ("axi write data capture", "ctl_clk",
     [control + "write_data", control + "write_strobe"],
     f"axi_wvalid & {control}axi_wready", ""),
    ("axi write staging", "ctl_clk",
     [control + "write_staging_data", control + "write_staging_strobe"],
     f"({control}execute_store & {control}select_table & !{control}high_word)"
     f" | ({control}request_respond & {control}transfer_write)", "!axi_aresetn"),
    ("axi read staging", "ctl_clk",
     [control + "read_staging_data"],
     f"{control}request_respond & !{control}transfer_write & !{control}request_error", "!axi_aresetn"),
    ("axi read response", "ctl_clk",
     [control + "axi_rdata", control + "axi_rresp"],
     f"{control}respond & !{control}transfer_write", "!axi_aresetn"),
    ("config label_base", "ctl_clk",
     [control + "label_base"],
     f"{control}execute_store & {control}select_label_base", "!axi_aresetn"),
    ("config sweep_interval", "ctl_clk",
     [control + "sweep_interval"],
     f"{control}execute_store & {control}select_sweep_interval", "!axi_aresetn"),
    ("config ctrl (below 16 bits)", "ctl_clk",
     [control + "lookup_enable", control + "sweep_enable"],
     f"{control}execute_store & {control}select_ctrl", "!axi_aresetn"),
]
