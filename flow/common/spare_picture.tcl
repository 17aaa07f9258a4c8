# Picture of a routed level with its spare clusters and revision ties highlighted
# (make spare-pictures, into runs/)

read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spares
  }
}
if {$spares == 0} {
  puts "spare_picture: no spare cell in [$block getName]"
  exit 1
}

# Signal and supply wiring would hide the clusters, so only the clock wiring
# stays, with the spares highlighted over the cells
set die [$block getDieArea]
set ::picture_width [expr {[$die dx] > [$die dy] ? 1200 : 200}]
set ::picture $::env(PICTURE)
gui::show {
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  select -type Inst -name "spare_*" -highlight 1
  save_image -width $::picture_width $::picture
} false
if {![file exists $::picture]} {
  puts "spare_picture: no picture written"
  exit 1
}
puts "spare_picture: [$block getName], $spares spare cells highlighted, $::picture"
