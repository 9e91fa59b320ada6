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
                # COPY_FAULT moves every copied point by one unit, so that
                # the comparison is seen to fail
                if {[info exists ::env(COPY_FAULT)]} { incr x }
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
                # The decoder hands the offsets only by reference, so the
                # patch's box is read from the wire and made relative to
                # the current point again
                set shape [$src getShape [$dec getJunctionId]]
                $enc addRect [expr {[$shape xMin] - $x}] [expr {[$shape yMin] - $y}] \
                    [expr {[$shape xMax] - $x}] [expr {[$shape yMax] - $y}]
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
