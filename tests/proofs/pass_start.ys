# Whatever pass_start holds as the core leaves reset, the state after the first edge is the same
read_slang tests/proofs/pass_start_boxes.sv rtl/pje_pkg.sv rtl/pje_sync.sv rtl/pje_reset_sync.sv rtl/sg13g2_mux2_1.sv rtl/sg13g2_nand2b_1.sv rtl/pje_ahb_slave.sv rtl/pje_cdc_fifo.sv rtl/pje_cdc_handshake.sv rtl/pje_regs.sv rtl/pje_axis_in.sv rtl/pje_bank.sv rtl/pje_scan_seq.sv rtl/pje_block_buf.sv rtl/pje_classify.sv rtl/pje_eob_corr.sv rtl/pje_hist.sv rtl/pje_huff_lookup.sv rtl/pje_packer.sv rtl/pje_top.sv --top pje_top
hierarchy -top pje_top
proc
chformal -remove
flatten

# Drive the core reset and the hclk side's core-ready reset from the proof
expose -input w:core_rst_n w:core_ready_h
memory
opt_clean

# Replace the pass_start register by a free value, which each copy sets on its own
delete w:u_scan_seq.pass_start %ci1 t:$aldff %i
setundef -undriven -anyseq w:u_scan_seq.pass_start

# Show the state of every register on the core reset
select -set core w:core_rst_n %co1 t:$aldff %i
expose -dff @core %x:+[Q] @core %d

# Turn every other register into an input shared by both copies and an output compared between them
select -set other t:$aldff @core %d
async2sync @other
autoname t:$dff %x:+[Q] t:$dff %d
expose -evert-dff t:$dff %x:+[Q]
expose -evert t:pje_sram_* t:pje_clock_gate
async2sync
opt_clean

# Compare two copies
rename pje_top core
copy core gold
copy core gate
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
opt -fast

# Step 1 resets the core, step 2 is the first edge after the release, step 3 shows its result
sat -seq 3 -prove trigger 0 -verify \
  -set-at 1 in_core_rst_n 0 -set-at 2 in_core_rst_n 1 -set-at 3 in_core_rst_n 1 \
  -set-at 1 gold.u_scan_seq.pass_start 0 -set-at 1 gate.u_scan_seq.pass_start 0 \
  -set-at 2 gold.u_scan_seq.pass_start 0 -set-at 2 gate.u_scan_seq.pass_start 1 \
  -set-at 3 gold.u_scan_seq.pass_start 0 -set-at 3 gate.u_scan_seq.pass_start 0
