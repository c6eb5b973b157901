set core_period 952
set scan_en_value 0
set sram fakeregfile_64x64
source constraints/partition.sdc
