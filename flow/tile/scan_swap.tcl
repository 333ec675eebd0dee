# SWAP
# DFFHQNx1 and SDFHx1 both drive QN alone, so no output changes polarity. SI
# stays open until the chains are stitched after global placement.
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {![string match DFFHQN* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped swapped to [$scan_master getName]"
