[options]
mode prove
depth 2

[engines]
smtbmc yices

[script]
plugin -i slang
read_slang --top dci_queue_store dci_queue.sv dci_queue_store.sv
prep -top dci_queue_store

[files]
rtl/dci_queue.sv
tb/formal/dci_queue_store.sv
