[tasks]
prove
reach
bank
bank_reach

[options]
prove: mode prove
prove: depth 24
reach: mode cover
reach: depth 40
bank: mode prove
bank: depth 4
bank_reach: mode cover
bank_reach: depth 8
multiclock on

[engines]
smtbmc yices

[script]
prove: read_slang -f parameters.f -C golden.cu -C mutant.cu --blackboxed-module cde_regfile_32x46 block_slot_miter.sv --top block_slot_proof
reach: read_slang -f parameters.f -C golden.cu -C mutant.cu --blackboxed-module cde_regfile_32x46 block_slot_miter.sv --top block_slot_proof
bank: read_slang -f parameters.f -C golden.cu block_slot_miter.sv --top block_slot_bank_proof
bank_reach: read_slang -f parameters.f -C golden.cu block_slot_miter.sv --top block_slot_bank_proof
prove: prep -top block_slot_miter
reach: prep -top block_slot_miter
bank: prep -top block_slot_bank_miter
bank_reach: prep -top block_slot_bank_miter

[files]
parameters.f
golden.cu
mutant.cu
golden
mutant
block_slot_miter.sv
