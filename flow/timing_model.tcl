# One mode at one corner per session: with several corners loaded, every
# view would get the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat [expr {$corner eq "ss" ? $::env(SLOW_LIBS) : $::env(FAST_LIBS)}] $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(BUILD)/final.odb

# The timing model counts a port's driving cell into every arc, so the view
# comes from a copy of the SDC without set_driving_cell.
set source [open [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\y}]
close $source
set copy [file tempfile path $::env(DESIGN)_$mode.sdc]
puts $copy [join $lines \n]
close $copy
set ::clock_tree_built 1
read_sdc $path
file delete $path

read_spef $views/$::env(DESIGN)_$corner.spef
write_timing_model -library_name $::env(DESIGN)_${mode}_$corner -cell_name $::env(DESIGN) $views/$::env(DESIGN)_${mode}_$corner.lib
