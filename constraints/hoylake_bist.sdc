# Memory BIST mode
# BIST_EN has no timing arc in the SRAM models, and the functional mode already
# times the BIST controller's paths to the SRAMs' BIST pins. BIST therefore
# runs under the functional constraints at the same 106 MHz.
source [file join [file dirname [info script]] hoylake_func.sdc]
