`verilator_config
// signals the bench observes inside the image
public_flat_rd -module "nvmeof_top" -var "core_clk"
public_flat_rd -module "nvmeof_top" -var "core_rst_n"
public_flat_rd -module "nvmeof_top" -var "desc_valid"
public_flat_rd -module "nvmeof_top" -var "desc_no_unit"
public_flat_rd -module "nvmeof_top" -var "desc_status"
public_flat_rd -module "nvmeof_top" -var "desc_qpn"
public_flat_rd -module "nvmeof_top" -var "desc_psn"
public_flat_rd -module "nvmeof_top" -var "link_up"
public_flat_rd -module "nvmeof_top" -var "port_soft_rst"
public_flat_rd -module "nvmeof_top" -var "core_soft_rst"
public_flat_rd -module "nvmeof_top" -var "ackres_valid"
public_flat_rd -module "nvmeof_top" -var "ackres_port"
public_flat_rd -module "nvmeof_top" -var "ackres_kind"
public_flat_rd -module "nvmeof_top" -var "ackres_psn"
public_flat_rd -module "nvmeof_top" -var "ackres_msn"
public_flat_rd -module "nvmeof_top" -var "ackres_dqpn"
public_flat_rd -module "ctx_engine" -var "grant"
