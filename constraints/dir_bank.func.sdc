set core_period 952
set scan_en_value 0
set sram fakeram7_128x64
source constraints/partition.sdc
