# The packer drops every token bit at and above its count, so the chunk mask changes no output
read_verilog -sv tests/proofs/chunk_mask.sv
prep -top chunk_mask
sat -prove same 1 -verify -show-inputs
