`verilator_config

// Each partition is built once and shared by its instances at the top.
hier_block -module "pool_slice"
hier_block -module "resolve_engine"
