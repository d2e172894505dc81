[options]
mode prove
depth 12

[engines]
smtbmc yices

[script]
plugin -i slang
read_slang --top decoder_control polar_sorter.sv polar_pe.sv polar_crc_walker.sv fakeram7_64x256.sv ram_64x256.sv polar_llr_store.sv polar_decoder.sv decoder_control.sv
prep -top decoder_control
flatten
# the decoder's own assertions are left to simulation
chformal -remove t:$check a:src=*polar_decoder.sv* %i
# the information mask and the sorter's metrics become free inputs
cutpoint w:u_decoder.mask w:u_decoder.sorter_metric w:u_decoder.sorter_zero w:u_decoder.sorter_one w:u_decoder.penalty_carry
opt_clean
memory_map -formal
opt
techmap
opt -fast
setundef -anyseq
opt_clean

[files]
rtl/polar_sorter.sv
rtl/polar_pe.sv
rtl/polar_crc_walker.sv
tb/macros/fakeram7_64x256.sv
rtl/ram_64x256.sv
rtl/polar_llr_store.sv
rtl/polar_decoder.sv
tb/formal/decoder_control.sv
