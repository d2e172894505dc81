[options]
mode bmc
depth 1

[engines]
smtbmc yices

[script]
plugin -i slang
read_slang --top sorter_order polar_sorter.sv sorter_order.sv
prep -top sorter_order

[files]
rtl/polar_sorter.sv
tb/formal/sorter_order.sv
