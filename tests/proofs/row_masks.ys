read_verilog -lib tb/models/ICGx1_ASAP7_75t_L.v
read_slang --top mlb_fp_mul --top mlb_fp_lane tests/proofs/row_mask_check.sv rtl/clock_gate.sv rtl/mlb_prefix_adder.sv rtl/mlb_leading_zeros.sv rtl/mlb_booth_encoder.sv rtl/mlb_partial_products.sv rtl/mlb_fp_mul.sv rtl/mlb_fp_lane.sv
proc
chformal -lower
opt_clean
select -assert-count 1 mlb_fp_mul/t:$assert
select -assert-count 1 mlb_fp_lane/t:$assert

# Register outputs are left free, so the lane's rows are proved for any operand register contents.
sat -prove-asserts -verify -show-inputs -show u_row_masks.mismatch mlb_fp_mul/t:$assert %ci*:-$dff mlb_fp_mul/t:$dff %d
sat -prove-asserts -verify -show u_row_masks.mismatch mlb_fp_lane/t:$assert %ci*:-$dff mlb_fp_lane/t:$dff %d
