# Synthesis constraints as release 2.0.1 read them, without the SRAM checks
read_sdc -read_dir /opt/signoff constraints/func.sdc
