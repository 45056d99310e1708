# ==============================================================================
#  scan_stitch.tcl  derivative's first placement, chains and CAM seed
# ==============================================================================

# The base part's first placement and stitch, with the CAM members held in
# their region
source [file dirname [info script]]/../scan_stitch.tcl

# ------------------------------------------------------------------------------
#  CAM region released
# ------------------------------------------------------------------------------

# Placement and legalization keep every cell that is not a member out of a
# region, whatever its type, so the lookup stages and repair buffers piled up
# on its edges. The members keep the places that the first placement gave
# them inside the region, and placement goes on from there without it.
set cam_region [$block findRegion cam_region]
if {$cam_region eq "NULL"} {
  error "scan_stitch: no CAM region"
}
set cam_members [llength [$cam_region getRegionInsts]]
odb::dbRegion_destroy $cam_region
puts "scan_stitch: CAM region released, its $cam_members members seeded in it"

# The request FIFO's registers likewise keep their seats in the pipeline strip.
set pipeline_region [$block findRegion pipeline_region]
if {$pipeline_region eq "NULL"} {
  error "scan_stitch: no pipeline region"
}
set fifo_members [llength [$pipeline_region getRegionInsts]]
odb::dbRegion_destroy $pipeline_region
puts "scan_stitch: pipeline region released, its $fifo_members FIFO registers seeded in it"

save_stage scan_stitch
