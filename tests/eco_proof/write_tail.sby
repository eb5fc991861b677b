[tasks]
prove
induction
cover
release

[options]
prove: mode prove
prove: timeout 300
induction: mode prove
induction: depth 20
cover: mode cover
cover: depth 24
release: mode prove
release: depth 20

[engines]
prove: abc pdr
induction: smtbmc yices
cover: smtbmc yices
release: smtbmc yices

[script]
~release: read_slang --top write_tail_proof part_input.sv pipe_control.sv write_tail_proof.sv
release: read_slang -D ECO_RELEASE_RTL --top write_tail_proof part_input.sv pipe_control.sv write_tail_proof.sv
prep -top write_tail_proof

[files]
$ECO_PROOF_RTL/part/part_input.sv
$ECO_PROOF_RTL/part/pipe_control.sv
tests/eco_proof/write_tail_proof.sv
