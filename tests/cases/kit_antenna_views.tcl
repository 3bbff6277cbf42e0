# A block of one diode, one inverter and one SRAM on the kit's own LEFs, whose diode pin has a gate area and whose SRAM
# inputs have none, for the self-test of the antenna view check

set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip kit_antenna_views]
foreach {name master} {diode sky130_fd_sc_hd__diode_2 inverter sky130_fd_sc_hd__inv_1
        sram sky130_sram_1kbyte_1rw1r_32x256_8} {
    odb::dbInst_create $block [$db findMaster $master] $name
}
write_db $::env(BROKEN_DB)
