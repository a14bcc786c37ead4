`verilator_config
public_flat_rd -module "ojai_mpt" -var "*"
