`verilator_config
// The PLL model measures its reference period with blocking assignments to real-time variables,
// which is intended in a behavioural model and never synthesized.
lint_off -rule BLKSEQ -file "*rtl/sim/ecp5_misc_models.sv"
