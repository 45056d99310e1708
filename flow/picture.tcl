# ==============================================================================
#  picture.tcl  layout picture from a DEF
# ==============================================================================

source [file dirname [info script]]/kit.tcl

read_physical
read_def $::env(PICTURE_DEF)

# The supply wires would hide the cells, so the picture leaves them out
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
}

set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution [file normalize $::env(PICTURE_PNG)]
