`verilator_config

// Block ports and cell pins only
// read_saif takes a single top instance, so nothing outside the block is
// traced. The internal nets of the cell and SRAM models are left out too, to
// keep the build short.
tracing_off -scope "*"
tracing_on -scope "*bench.dut"
tracing_off -scope "*bench.dut.*._*_"
tracing_off -file "*_core_behavioral*"
