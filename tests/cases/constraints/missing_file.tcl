# A mode file that the repository does not hold
read_sdc constraints/scan.sdc
read_sdc constraints/sram_checks.sdc
