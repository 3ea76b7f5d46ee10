set out $::env(SYNTH_OUT)
set top $::env(SYNTH_TOP)
set sources $::env(SYNTH_FILES)
set includes $::env(SYNTH_INCLUDES)
set sdc $::env(SYNTH_SDC)
set vts $::env(SYNTH_VTS)
set kept $::env(SYNTH_KEEP)
file mkdir $out

# slow corner, standard cells first for their units, macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $vts {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_256x32.lib

# Flip-flops must have a scan twin for the layout's swap: the Q-output cells
# have none. Scan cells come with the chains, and the smallest gates are barred
# as in the platform.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

set include_options {}
foreach folder $includes {
    lappend include_options -include $folder
}
read_rtl -top $top {*}$include_options {*}$sources

# Registers keep their names and stored values, so that equivalence and the
# register-by-register check against the RTL can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
if {[llength $kept]} {
    set_keep_hierarchy {*}$kept
}

set_thread_count $::env(SYNTH_THREADS)
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 40 -format end > $out/endpoints.txt
report_checks -path_count 10 > $out/paths.txt
report_estimate > $out/estimate.txt
report_self_check > $out/self_check.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$top.v
