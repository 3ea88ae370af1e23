# ABRAXAS-AQ ECO 2 database of the spliced layout

foreach lef $::env(ECO2_LEFS) {
    read_lef $lef
}
read_def $::env(ECO2_DEF)
write_db $::env(ECO2_ODB)
