# set_wire_type NET TYPE: the net's wire encoded again with every path of
# TYPE, FIXED or ROUTED. The router leaves a FIXED wire where it is. The
# metal-only ECO stage uses it; the ECO stage of the flow (eco.tcl) holds a
# copy of the same procedure, kept there so that the release's stage inputs
# stay as they were built.

# a wire encoded again with every path of the given type, FIXED or ROUTED;
# the router writes only these opcodes
proc set_wire_type {net type} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      lappend ops [list path [$decoder getLayer]]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      lappend ops [list rule [$decoder getRule]]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend ops [list point {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend ops [list point {*}[$decoder getPoint_ext]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend ops [list via [$decoder getTechVia]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # the decoder's getRect has no Tcl binding; the deltas follow the opcode
      set at [$decoder getJunctionId]
      lappend ops [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$at + $offset}]}]]
    } else {
      error "[$net getName]: wire opcode $op"
    }
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach op $ops {
    set values [lrange $op 1 end]
    switch [lindex $op 0] {
      path { set layer [lindex $values 0]; set rule {} }
      rule { set rule $values }
      point {
        if {$layer ne ""} {
          $encoder newPath $layer $type {*}$rule
          set layer ""
        }
        $encoder addPoint {*}$values
      }
      via - rect {
        if {$layer ne ""} {
          error "[$net getName]: a path without a point"
        }
        if {[lindex $op 0] eq "via"} {
          $encoder addTechVia {*}$values
        } else {
          $encoder addRect {*}$values
        }
      }
    }
  }
  $encoder end
}
