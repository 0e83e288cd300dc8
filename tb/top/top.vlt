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
public_flat_rd -module "nvmeof_top" -var "resp_push"
public_flat_rd -module "nvmeof_top" -var "resp_loc"
public_flat_rd -module "nvmeof_top" -var "ackrd_valid"
public_flat_rd -module "nvmeof_top" -var "ackrd_loc"
// clock, reset and fault hooks of the reset, ECC and MDIO cases
public_flat_rd -module "nvmeof_top" -var "core_pll_lock"
public_flat_rd -module "nvmeof_top" -var "link_pll_lock"
public_flat_rd -module "nvmeof_top" -var "mgmt_rst_n"
public_flat_rd -module "nvmeof_top" -var "tx_rst_n"
public_flat_rd -module "nvmeof_top" -var "mop_done"
public_flat_rw -module "EHXPLLL" -var "upset"
public_flat_rw -module "reset_sync" -var "stages"
public_flat_rw -module "ctx_ram" -var "mem"
public_flat_rw -module "queue_pool" -var "payload_ram"
public_flat_rd -module "queue_pool" -var "store_en"
public_flat_rd -module "queue_pool" -var "store_addr"
public_flat_rd -module "queue_list" -var "free_count"
public_flat_rd -module "queue_list" -var "fresh"
public_flat_rd -module "queue_list" -var "free_ack"
public_flat_rd -module "link_tx_phy" -var "sclk"
public_flat_rd -module "link_tx_phy" -var "sclk_rst_n"
public_flat_rd -module "link_rx_phy" -var "sclk"
public_flat_rd -module "link_rx_phy" -var "sclk_rst_n"
public_flat_rd -module "link_rx_phy" -var "lanes"
public_flat_rd -module "queue_list" -var "free_queue"
// pool inputs and prefetches, stepped against the model's pool
public_flat_rd -module "queue_list" -var "unit_valid"
public_flat_rd -module "queue_list" -var "unit_next"
public_flat_rd -module "queue_list" -var "unit_take"
public_flat_rd -module "queue_list" -var "unit_wait"
public_flat_rd -module "queue_list" -var "pop_issue"
public_flat_rd -module "queue_list" -var "splice"
public_flat_rd -module "queue_list" -var "splice_count"
public_flat_rd -module "queue_list" -var "prefetch_units"
public_flat_rd -module "queue_list" -var "pool_empty_event"
public_flat_rd -module "queue_list" -var "alive"
public_flat_rw -module "queue_list" -var "room_held"
// ECN inputs and tick of the engine, the CNP flag of its ACK result and
// the DSCP that the builders take
public_flat_rd -module "ctx_engine" -var "ecn_enable"
public_flat_rd -module "ctx_engine" -var "ecn_interval"
public_flat_rd -module "ctx_engine" -var "ackres_cnp"
public_flat_rd -module "ctx_engine" -var "tick_ahead"
public_flat_rd -module "nvmeof_top" -var "engine_rst_n"
public_flat_rd -module "nvmeof_top" -var "ecn_dscp"
// lane test: the gate on the receive FIFO and link_core's reads of it, and
// the lanes' delay cells at each alignment
public_flat_rd -module "link_core" -var "test_active"
public_flat_rd -module "link_core" -var "rx_rd_en"
public_flat_rd -module "link_core" -var "rx_rd_empty"
public_flat_rd -module "link_core" -var "rx_enable"
public_flat_rd -module "link_rx_word" -var "fifo_write"
public_flat_rd -module "link_rx_phy" -var "rx_aligned"
public_flat_rd -module "link_rx_phy" -var "delay_loadn"
public_flat_rd -module "link_rx_phy" -var "delay_move"
public_flat_rd -module "link_rx_phy" -var "delay_direction"
