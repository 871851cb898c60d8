# Boxes for the layout picture

source $::env(FLOW_DIR)/lib/flow.tcl
read_db $::env(FLOW_DESIGN)

# Sort every instance into a group by its master
proc picture_group {inst} {
    set master [$inst getMaster]
    set cell [$master getName]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isBlock]} {
        return macro
    }
    if {[string match TAPCELL* $cell] || [string match FILLER* $cell] || [string match DECAP* $cell]} {
        return skip
    }
    if {[regexp {^gen_lane\[\d+\]\.u_lane\.(delay_line_q|product_re_q|product_re_carry_q|product_im_q|product_im_carry_q|accumulator_re_q|accumulator_im_q)} $name]} {
        return slice
    }
    if {[string match *DFF* $cell] || [string match SDF* $cell]} {
        return flop
    }
    if {[string match ICG* $cell]} {
        return gate
    }
    if {[string match BUF* $cell] || [string match HB* $cell]} {
        return buffer
    }
    return logic
}

set block [ord::get_db_block]
set handle [open $flow_out/picture.boxes w]
set die [$block getDieArea]
puts $handle "die 0 [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set group [picture_group $inst]
    if {$group eq "skip"} {
        continue
    }
    set box [$inst getBBox]
    puts $handle "$group [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $handle
puts "Picture boxes: $flow_out/picture.boxes"
