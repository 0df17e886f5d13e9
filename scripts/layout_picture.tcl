# draws a placed or routed DEF as PNG: LEFS, DEF and PICTURE come from the environment
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set die [ord::get_die_area]
set width [expr {[lindex $die 2] - [lindex $die 0]}]
# supply nets hidden, so that the cells and macros show; standard cells vanish above 0.2 um a pixel
save_image -resolution [expr {min($width / 2500.0, 0.2)}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE)
