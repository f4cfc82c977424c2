[tasks]
prove
reach

[options]
prove: mode prove
prove: depth 48
reach: mode cover
reach: depth 80
multiclock on

[engines]
smtbmc yices

[script]
read_slang -f parameters.f -C golden.cu -C mutant.cu gray_count_miter.sv --top gray_count_proof
prep -top gray_count_miter

[files]
parameters.f
golden.cu
mutant.cu
golden
mutant
gray_count_miter.sv
