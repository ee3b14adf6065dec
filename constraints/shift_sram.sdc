# SHIFT MODE FROM RELEASE 2.2 ON
# constraints/shift.sdc with the derate of the SRAMs' setup and hold checks
# (constraints/sram_checks.sdc).
source constraints/shift.sdc
source constraints/sram_checks.sdc
