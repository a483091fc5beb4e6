# Routed wire of a net from the router's own wires: length per layer (um) and vias per cut layer

# Decoder codes: 0 to 3 start a path, 4 and 5 are points, 6 and 7 vias, 12 the end.
proc routed_wire {net} {
  global wire_decoder
  if {![info exists wire_decoder]} {
    set wire_decoder [odb::dbWireDecoder]
  }
  set decoder $wire_decoder
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    set length($layer) 0
  }
  foreach cut {V1 V2 V3 V4 V5 V6 V7 V8} {
    set vias($cut) 0
  }
  $decoder begin [$net getWire]
  set previous {}
  set layer ""
  while {[set code [$decoder next]] != 12} {
    if {$code <= 3} {
      set previous {}
      set layer [[$decoder getLayer] getName]
    } elseif {$code == 4 || $code == 5} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        set length($layer) [expr {$length($layer) + abs([lindex $point 0] - [lindex $previous 0])
                                  + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    } elseif {$code == 6 || $code == 7} {
      set via [expr {$code == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
      incr vias([[[$via getBottomLayer] getUpperLayer] getName])
      set layer [[$decoder getLayer] getName]
    }
  }
  set lengths {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    dict set lengths $layer [expr {double($length($layer)) / $units}]
  }
  return [list $lengths [array get vias]]
}
