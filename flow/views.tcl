# Hand-off timing view of one mode at one corner
# Only that corner's Liberty is loaded. With both corners in one session the
# fast view takes the slow clock-to-output, which hides hold misses at the top.
source $::env(FLOW_DIR)/corner.tcl
set top brotula_vma
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir/sdc

read_db $::env(VIEW_DB)
read_corner $corner
read_spef $::env(VIEW_SPEF)

# Constraints without driving cells
# write_timing_model would count the clock port's driving cell into every arc,
# so the view is written from a copy of the mode's SDC without them.
set sdc [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
set handle [open $sdc]
set text [read $handle]
close $handle
set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $text "" text]
if {$dropped == 0} {
  error "views: no set_driving_cell found in $sdc"
}
set plain_sdc $view_dir/sdc/${mode}_without_drivers.sdc
set handle [open $plain_sdc w]
puts -nonewline $handle $text
close $handle

set ::clock_tree_built 1
read_sdc $plain_sdc
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${top}_${mode}_${corner} -cell_name $top $view_dir/${top}_${mode}_${corner}.lib
