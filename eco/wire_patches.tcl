# Wire edits for markers that the router leaves without reporting them (eco/drc_fix.tcl). Each key
# is a marker as the stage prints it: layer, box in DBU and the nets named. Segments are written
# as write_def writes them, one per line, with NEW in front. The current layout needs none.
set wire_patches [dict create]
