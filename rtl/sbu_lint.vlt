`verilator_config

// The package holds constants for every unit; each unit reads only some.
lint_off -rule UNUSEDPARAM -file "*/sbu_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/sbu_pkg.sv"

// Ungated copies leave the shift enable unused.
lint_off -rule UNUSEDSIGNAL -file "*/sbu_fifo.sv" -match "*scan_en*"
