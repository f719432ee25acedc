# Robin-BTB synthesis

# Arguments: output folder, constraints, then the RTL files
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 4

# Read the slow LVT cells, then the SRAMs
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
read_liberty [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib]

# Bar DFFHQx4, which has no scan twin, the scan flops, which the flow swaps in,
# and the fractional drives that the platform bars for congestion.
set_dont_use {DFFHQx4_ASAP7_75t_L SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register under its RTL name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top btb -parameter BANKS=4 $rtl_files
link_design btb

# Keep the clock-gate instances, also those whose enable is constant
set_dont_touch [get_cells -filter "ref_name == ICGx1_ASAP7_75t_L" *]

read_sdc -read_dir /opt/signoff $sdc_file

# Write the inner stages beside the netlist, as hints for the equivalence proof
synthesize -effort high -stages $out_dir/stages
report_results
report_cell_usage -flat

write_netlist $out_dir/btb.v
