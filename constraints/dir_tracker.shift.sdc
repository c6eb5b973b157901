set core_period 8000
set scan_en_value 1
set sram fakeregfile_64x64
source constraints/partition.sdc
