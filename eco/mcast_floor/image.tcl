source flow/common.tcl
set block [flow_read_db final.odb]

# The fix's region with its changed nets drawn over the cells, and every
# other net left out.
set changed [split [string trim [read [open $build/eco/changed.txt]]] \n]
set xs {}
set ys {}
foreach name $changed {
  foreach iterm [[$block findNet $name] getITerms] {
    set cell [[$iterm getInst] getBBox]
    lappend xs [$cell xMin] [$cell xMax]
    lappend ys [$cell yMin] [$cell yMax]
  }
}
set margin [flow_dbu 5]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] {flow_um $value}]

proc fix_image {path area changed} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $changed {
    select -type Net -name $name -highlight 0
  }
  save_image -area $area -resolution 0.1 $path
}

file delete $build/fix.png
gui::show [list fix_image $build/fix.png $area $changed] false
if {![file exists $build/fix.png]} {
  error "no picture of the fix"
}
