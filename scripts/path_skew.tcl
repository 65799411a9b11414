# ----------------------------------------------------------------------
# path_skew.tcl    Launch and capture clock arrival on the worst paths
# ----------------------------------------------------------------------
# Run by scripts/path_skew.py with MHE_ODB, MHE_SPEF, MHE_CORNER (slow or
# fast), MHE_DELAY (max or min), MHE_COUNT and MHE_REPORT set. One corner
# is loaded, as sign-off times one corner a session. The functional SDC
# is read with the tree marked built, after the parasitics.

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $::env(MHE_CORNER)]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib*]]
    if {$files eq ""} {
      puts "MHE-PATHS error no $tag Liberty for $group $vt"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_db $::env(MHE_ODB)
read_spef $::env(MHE_SPEF)
set ::clock_tree_built 1
source $::env(MHE_ROOT)/constraints/mhe_func.sdc
report_checks -path_delay $::env(MHE_DELAY) -group_path_count $::env(MHE_COUNT) \
  -endpoint_path_count 1 -format full -digits 2 > $::env(MHE_REPORT)
puts "MHE-PATHS done"
