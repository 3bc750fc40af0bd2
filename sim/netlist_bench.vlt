// Gate-level bench settings

`verilator_config

// Keep one model of the partition for its four instances, to bound the conversion's memory
no_inline -module "port_pair"
