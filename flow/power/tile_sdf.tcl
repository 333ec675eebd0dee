# DESIGN AT TT
suppress_message STA 1212
foreach lib $::env(POWER_LIBS) { read_liberty $lib }
read_db $::env(DATABASE)

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
# Loads and drivers of the ports as the power step reads them, and no derates.
source $::env(PORTS_SDC)

write_sdf -divider . -digits 4 $::env(SDF)
