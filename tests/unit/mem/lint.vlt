`verilator_config

// Kit models and units owned elsewhere
lint_off -file "*/sg13g2_sram/verilog/*"
lint_off -file "*/rtl/blk_dec.sv"
lint_off -file "*/rtl/blk_enc_palette.sv"
lint_off -rule UNUSEDPARAM -file "*/rtl/ddic_pkg.sv"

// INDEX names the slice only; the spare byte of buffer B is never written
lint_off -rule UNUSEDPARAM -file "*/rtl/bank_slice.sv" -match "*INDEX*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/refresh.sv" -match "*buffer_dout*"
