# deliberate test bug: every other standard cell swapped to SLVT, about half the cells
# ------------------------------------------------------------------
# slvt_share_swap.tcl
# Database copy with half its LVT cells in SLVT
# ------------------------------------------------------------------

# Run as: IN_ODB=... OUT_ODB=... openroad -no_init -exit tests/faults/slvt_share_swap.tcl

read_db $::env(IN_ODB)
set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_L [$master getName]]} {
        continue
    }

    # Spare cells are dont_touch, which odb refuses to swap
    if {[$inst isDoNotTouch]} {
        continue
    }
    incr index
    set slvt [$db findMaster [regsub {_L$} [$master getName] _SL]]
    if {$index % 2 == 0 && $slvt ne "NULL"} {
        $inst swapMaster $slvt
    }
}
write_db $::env(OUT_ODB)
