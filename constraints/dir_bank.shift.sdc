set core_period 8000
set scan_en_value 1
set sram fakeram7_128x64
source constraints/partition.sdc
