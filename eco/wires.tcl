# ============================================================================
# wires.tcl  Wires of a net copied between two databases, and compared
# ============================================================================

# A path's rule follows it as a RULE entry: the destination's layer rule
# of the same non-default rule, or NULL
proc path_rule {dec layer dst_block dst_tech} {
    if {[$dec peek] != $odb::dbWireDecoder_RULE} { return NULL }
    $dec next
    set rule [$dec getRule]
    set name [[$rule getNonDefaultRule] getName]
    set ndr [$dst_block findNonDefaultRule $name]
    if {$ndr eq "NULL"} { set ndr [$dst_tech findNonDefaultRule $name] }
    if {$ndr eq "NULL"} { error "non-default rule $name not found" }
    set dst [$ndr getLayerRule $layer]
    if {$dst eq "NULL"} { error "non-default rule $name has no rule on [$layer getName]" }
    return $dst
}

# Offsets of a patch rectangle
# The decoder hands them only by reference, so they are read from the raw
# wire: the RECT entry holds the first and three operand entries follow.
proc patch_offsets {wire index} {
    set rect_code    14
    set operand_code 11
    if {([$wire getOpcode $index] & 0x1f) != $rect_code} {
        error "wire entry $index of [[$wire getNet] getName] is no patch rectangle"
    }
    set offsets [list [$wire getData $index]]
    for {set entry [expr {$index + 1}]} {$entry <= $index + 3} {incr entry} {
        if {([$wire getOpcode $entry] & 0x1f) != $operand_code} {
            error "patch rectangle of [[$wire getNet] getName] lacks operand $entry"
        }
        lappend offsets [$wire getData $entry]
    }
    return $offsets
}

# Copy the wire of a net from one database into the same-named net of another
# by decoding and encoding it: layers and tech vias by name, terminals by name.
proc wire_copy {src_net dst_net dst_block dst_tech} {
    set src [$src_net getWire]
    set old [$dst_net getWire]
    if {$old ne "NULL"} { odb::dbWire_destroy $old }
    if {$src eq "NULL"} { return 0 }
    set dst [odb::dbWire_create $dst_net]
    set dec [odb::new_dbWireDecoder]
    set enc [odb::new_dbWireEncoder]
    $dec begin $src
    $enc begin $dst
    array set ids {}
    set x 0
    set y 0
    set n 0
    while 1 {
        set op [$dec next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        switch -- $op \
            $odb::dbWireDecoder_PATH {
                set layer [$dst_tech findLayer [[$dec getLayer] getName]]
                set type [$dec getWireType]
                set rule [path_rule $dec $layer $dst_block $dst_tech]
                if {$rule ne "NULL"} {
                    $enc newPath $layer $type $rule
                } else {
                    $enc newPath $layer $type
                }
            } \
            $odb::dbWireDecoder_JUNCTION {
                set jid $ids([$dec getJunctionValue])
                set type [$dec getWireType]
                set layer [$dst_tech findLayer [[$dec getLayer] getName]]
                set rule [path_rule $dec $layer $dst_block $dst_tech]
                if {$rule ne "NULL"} {
                    $enc newPath $jid $type $rule
                } else {
                    $enc newPath $jid $type
                }
            } \
            $odb::dbWireDecoder_SHORT {
                set layer [$dst_tech findLayer [[$dec getLayer] getName]]
                $enc newPathShort $ids([$dec getJunctionValue]) $layer [$dec getWireType]
            } \
            $odb::dbWireDecoder_VWIRE {
                set layer [$dst_tech findLayer [[$dec getLayer] getName]]
                $enc newPathVirtualWire $ids([$dec getJunctionValue]) $layer [$dec getWireType]
            } \
            $odb::dbWireDecoder_POINT {
                lassign [$dec getPoint] x y
                # COPY_FAULT=point moves every copied point by one unit, so
                # that the comparison is seen to fail
                if {[info exists ::env(COPY_FAULT)] && $::env(COPY_FAULT) eq "point"} { incr x }
                set ids([$dec getJunctionId]) [$enc addPoint $x $y]
            } \
            $odb::dbWireDecoder_POINT_EXT {
                lassign [$dec getPoint_ext] x y ext
                set ids([$dec getJunctionId]) [$enc addPoint $x $y $ext]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                set via [$dst_tech findVia [[$dec getTechVia] getName]]
                if {$via eq "NULL"} { error "tech via [[$dec getTechVia] getName] not found" }
                set ids([$dec getJunctionId]) [$enc addTechVia $via]
            } \
            $odb::dbWireDecoder_VIA {
                set via [$dst_block findVia [[$dec getVia] getName]]
                if {$via eq "NULL"} { error "block via [[$dec getVia] getName] not found" }
                set ids([$dec getJunctionId]) [$enc addVia $via]
            } \
            $odb::dbWireDecoder_RECT {
                # COPY_FAULT=patch writes every patch empty
                if {[info exists ::env(COPY_FAULT)] && $::env(COPY_FAULT) eq "patch"} {
                    $enc addRect 0 0 0 0
                } else {
                    $enc addRect {*}[patch_offsets $src [$dec getJunctionId]]
                }
            } \
            $odb::dbWireDecoder_ITERM {
                set it [$dec getITerm]
                set name "[[$it getInst] getName]/[[$it getMTerm] getName]"
                set dit [$dst_block findITerm $name]
                if {$dit eq "NULL"} { error "pin $name not found" }
                $enc addITerm $dit
            } \
            $odb::dbWireDecoder_BTERM {
                set dbt [$dst_block findBTerm [[$dec getBTerm] getName]]
                $enc addBTerm $dbt
            } \
            $odb::dbWireDecoder_RULE {
            } \
            default { error "unknown wire opcode $op" }
        incr n
    }
    $enc end
    odb::delete_dbWireDecoder $dec
    odb::delete_dbWireEncoder $enc
    return $n
}

# Patch rectangles of a wire, each on the decoder's current layer and
# placed at the last point
proc patch_boxes {wire} {
    set dec [odb::new_dbWireDecoder]
    $dec begin $wire
    set boxes {}
    set x 0
    set y 0
    while 1 {
        set op [$dec next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_POINT} {
            lassign [$dec getPoint] x y
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$dec getPoint_ext] x y
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lassign [patch_offsets $wire [$dec getJunctionId]] x1 y1 x2 y2
            lappend boxes [list [$dec getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
    }
    odb::delete_dbWireDecoder $dec
    return $boxes
}

# Every entry of a wire in order, with layers, vias, rules and terminals by
# name and patch rectangles by their offsets, for comparison across
# databases. The shapes below leave the patches out.
proc wire_entries {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set dec [odb::new_dbWireDecoder]
    $dec begin $wire
    set out {}
    while 1 {
        set op [$dec next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        switch -- $op \
            $odb::dbWireDecoder_PATH {
                lappend out [list PATH [[$dec getLayer] getName] [$dec getWireType]]
            } \
            $odb::dbWireDecoder_JUNCTION {
                lappend out [list JUNCTION [$dec getJunctionValue] [[$dec getLayer] getName] [$dec getWireType]]
            } \
            $odb::dbWireDecoder_SHORT {
                lappend out [list SHORT [$dec getJunctionValue] [[$dec getLayer] getName]]
            } \
            $odb::dbWireDecoder_VWIRE {
                lappend out [list VWIRE [$dec getJunctionValue] [[$dec getLayer] getName]]
            } \
            $odb::dbWireDecoder_POINT {
                lappend out [list POINT {*}[$dec getPoint]]
            } \
            $odb::dbWireDecoder_POINT_EXT {
                lappend out [list POINT_EXT {*}[$dec getPoint_ext]]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                lappend out [list TECH_VIA [[$dec getTechVia] getName]]
            } \
            $odb::dbWireDecoder_VIA {
                lappend out [list VIA [[$dec getVia] getName]]
            } \
            $odb::dbWireDecoder_RECT {
                lappend out [list RECT {*}[patch_offsets $wire [$dec getJunctionId]]]
            } \
            $odb::dbWireDecoder_ITERM {
                set it [$dec getITerm]
                lappend out [list ITERM "[[$it getInst] getName]/[[$it getMTerm] getName]"]
            } \
            $odb::dbWireDecoder_BTERM {
                lappend out [list BTERM [[$dec getBTerm] getName]]
            } \
            $odb::dbWireDecoder_RULE {
                lappend out [list RULE [[[$dec getRule] getNonDefaultRule] getName]]
            } \
            default { error "unknown wire opcode $op" }
    }
    odb::delete_dbWireDecoder $dec
    return $out
}

# The shapes of a wire as a sorted list, for comparison
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set ps [odb::new_dbWirePathShape]
    $itr begin $wire
    set out {}
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $ps]} {
            set s [odb::dbWirePathShape_shape_get $ps]
            if {[$s isVia]} {
                set v [$s getTechVia]
                if {$v eq "NULL"} { set v [$s getVia] }
                lappend out [list V [$v getName] [$s getViaXY]]
            } else {
                lappend out [list S [[$s getTechLayer] getName] [$s xMin] [$s yMin] [$s xMax] [$s yMax]]
            }
        }
    }
    odb::delete_dbWirePathItr $itr
    return [lsort $out]
}

# The entries of a wire as a list of operations on objects of its own
# database, for encoding it again into the same database
proc wire_ops {wire} {
    set dec [odb::new_dbWireDecoder]
    $dec begin $wire
    set ops {}
    while 1 {
        set op [$dec next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        switch -- $op \
            $odb::dbWireDecoder_PATH {
                set layer [$dec getLayer]
                set type [$dec getWireType]
                set rule NULL
                if {[$dec peek] == $odb::dbWireDecoder_RULE} {
                    $dec next
                    set rule [$dec getRule]
                }
                lappend ops [list PATH $layer $type $rule]
            } \
            $odb::dbWireDecoder_JUNCTION {
                set value [$dec getJunctionValue]
                set type [$dec getWireType]
                set rule NULL
                if {[$dec peek] == $odb::dbWireDecoder_RULE} {
                    $dec next
                    set rule [$dec getRule]
                }
                lappend ops [list JUNCTION $value $type $rule]
            } \
            $odb::dbWireDecoder_SHORT {
                lappend ops [list SHORT [$dec getJunctionValue] [$dec getLayer] [$dec getWireType]]
            } \
            $odb::dbWireDecoder_VWIRE {
                lappend ops [list VWIRE [$dec getJunctionValue] [$dec getLayer] [$dec getWireType]]
            } \
            $odb::dbWireDecoder_POINT {
                lappend ops [list POINT [$dec getJunctionId] {*}[$dec getPoint]]
            } \
            $odb::dbWireDecoder_POINT_EXT {
                lappend ops [list POINT_EXT [$dec getJunctionId] {*}[$dec getPoint_ext]]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                lappend ops [list TECH_VIA [$dec getJunctionId] [$dec getTechVia]]
            } \
            $odb::dbWireDecoder_VIA {
                lappend ops [list VIA [$dec getJunctionId] [$dec getVia]]
            } \
            $odb::dbWireDecoder_RECT {
                lappend ops [list RECT {*}[patch_offsets $wire [$dec getJunctionId]]]
            } \
            $odb::dbWireDecoder_ITERM {
                lappend ops [list ITERM [$dec getITerm]]
            } \
            $odb::dbWireDecoder_BTERM {
                lappend ops [list BTERM [$dec getBTerm]]
            } \
            $odb::dbWireDecoder_RULE {
            } \
            default { error "unknown wire opcode $op" }
    }
    odb::delete_dbWireDecoder $dec
    return $ops
}

# Encode a net's wire anew from its operations, every path of the given
# wire type (ROUTED, FIXED) or, with type "", of its own
proc wire_encode {net ops type} {
    set old [$net getWire]
    if {$old ne "NULL"} { odb::dbWire_destroy $old }
    set wire [odb::dbWire_create $net]
    set enc [odb::new_dbWireEncoder]
    $enc begin $wire
    array set ids {}
    foreach entry $ops {
        set args [lassign $entry op]
        switch -- $op {
            PATH {
                lassign $args layer own rule
                set t [expr {$type eq "" ? $own : $type}]
                if {$rule ne "NULL"} {
                    $enc newPath $layer $t $rule
                } else {
                    $enc newPath $layer $t
                }
            }
            JUNCTION {
                lassign $args value own rule
                set t [expr {$type eq "" ? $own : $type}]
                if {$rule ne "NULL"} {
                    $enc newPath $ids($value) $t $rule
                } else {
                    $enc newPath $ids($value) $t
                }
            }
            SHORT {
                lassign $args value layer own
                $enc newPathShort $ids($value) $layer [expr {$type eq "" ? $own : $type}]
            }
            VWIRE {
                lassign $args value layer own
                $enc newPathVirtualWire $ids($value) $layer [expr {$type eq "" ? $own : $type}]
            }
            POINT {
                lassign $args id x y
                set ids($id) [$enc addPoint $x $y]
            }
            POINT_EXT {
                lassign $args id x y ext
                set ids($id) [$enc addPoint $x $y $ext]
            }
            TECH_VIA {
                lassign $args id via
                set ids($id) [$enc addTechVia $via]
            }
            VIA {
                lassign $args id via
                set ids($id) [$enc addVia $via]
            }
            RECT {
                $enc addRect {*}$args
            }
            ITERM {
                $enc addITerm [lindex $args 0]
            }
            BTERM {
                $enc addBTerm [lindex $args 0]
            }
        }
    }
    $enc end
    odb::delete_dbWireEncoder $enc
}

# Give every path of a net's wire the wire type ROUTED or FIXED. The
# detailed router reads a net whose wire is FIXED as fixed and never rips
# it up.
proc wire_retype {net type} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set ops [wire_ops $wire]
    wire_encode $net $ops $type
    return [llength $ops]
}
