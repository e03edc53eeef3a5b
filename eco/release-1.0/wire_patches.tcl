# Release 1.0's wire edit, kept outside the build. At commit 4cceb2d this file is
# eco/wire_patches.tcl, which eco/drc_fix.tcl reads. Each key is a marker as that stage prints it:
# layer, box in DBU and the nets named. Segments are written as write_def writes them, one per
# line, with NEW in front.
set wire_patches [dict create]

# Run sixth-pass: net12599's access via on the M2 pin SE of csr.ring_cons_copy.q[19] at
# x = 50.769 um lies 3 nm beside the M3 pad of the VSS via stack at x = 50.603 to 50.757 um. The
# via moves two M3 tracks east along the same pin, to x = 50.841 um, where M3 is free from the pin
# up to the net's M2 wire at y = 52.605 um; the M3 wire at x = 50.769 um keeps its part above
# that wire.
dict set wire_patches {M3 50751 52397 50760 52411 {VSS net12599}} [dict create \
  net net12599 \
  reason "access via on csr.ring_cons_copy.q\[19\]/SE moved from x = 50.769 to 50.841 um" \
  remove {
    "NEW M3 ( 50769 52425 ) ( * 52695 )"
    "NEW M2 ( 50769 52425 ) VIA23"
  } \
  add {
    "NEW M3 ( 50769 52605 ) ( * 52695 )"
    "NEW M3 ( 50841 52425 ) ( * 52605 )"
    "NEW M2 ( 50841 52425 ) VIA23"
    "NEW M2 ( 50841 52605 ) VIA23"
  }]
