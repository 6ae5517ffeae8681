# One file serves every mode. Sign-off names the mode in SIGNOFF_MODE. Synthesis
# and the layout flow leave it unset and get the functional clock with scan_en
# free, so that shift paths through the scan flops and clock gates are timed and
# hold-repaired in the flow as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
if {$mode eq "scan_shift"} {
    create_clock -name scan_clk -period 5000 [get_ports gpu_clk]
    set clock scan_clk
} else {
    if {![info exists tfw_period]} {
        set tfw_period 709
    }
    create_clock -name gpu_clk -period $tfw_period [get_ports gpu_clk]
    set clock gpu_clk
}
set_clock_uncertainty -setup 25 [get_clocks $clock]
set_clock_uncertainty -hold 5 [get_clocks $clock]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks $clock]
}

# MODE
if {$mode eq "func"} {
    # Functional operation holds the scan enable low: the scan flops load D and
    # every clock gate follows its enable.
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_max_transition 120 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so they carry 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

proc input_budget {ports late} {
    set_input_delay {*}$::outside -max $late $ports
    set_input_delay {*}$::outside -min 0 $ports
}

proc output_budget {ports late} {
    set_output_delay {*}$::outside -max $late $ports
    set_output_delay {*}$::outside -min 0 $ports
}

if {$mode eq "scan_shift"} {
    input_budget [all_inputs -no_clocks] 2000
    output_budget [all_outputs] 2000
} else {
    # Varying
    input_budget [get_ports {vary_valid vary_data[*] vary_slot[*] vary_last}] 280
    output_budget [get_ports {vary_ready}] 280

    # Topology
    input_budget [get_ports {topo_valid topo_data[*]}] 280
    output_budget [get_ports {topo_ready}] 280

    # Response
    output_budget [get_ports {resp_valid resp_data[*]}] 280
    input_budget [get_ports {resp_ready}] 280

    # AXI AW
    output_budget [get_ports {axi_awvalid axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awid[*] axi_awcache[*] axi_awprot[*]}] 355
    input_budget [get_ports {axi_awready}] 355

    # AXI B
    input_budget [get_ports {axi_bvalid axi_bresp[*] axi_bid[*]}] 355
    output_budget [get_ports {axi_bready}] 355

    # AXI W
    output_budget [get_ports {axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast}] 355
    input_budget [get_ports {axi_wready}] 355

    # Reset
    input_budget [get_ports {gpu_rst_n}] 280

    # Scan
    input_budget [get_ports {scan_in[*]}] 280
    output_budget [get_ports {scan_out[*]}] 280
    if {$mode eq "flow"} {
        # The flow times scan_en as scan shift does, 2 ns into a 5 ns period.
        # Seven periods of gpu_clk stand for that period in setup; hold stays
        # at the launching edge.
        input_budget [get_ports scan_en] 2000
        set_multicycle_path 7 -setup -from [get_ports scan_en]
        set_multicycle_path 6 -hold -from [get_ports scan_en]
    } else {
        input_budget [get_ports scan_en] 280
    }
}
