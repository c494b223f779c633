u_config_sync.ack_sync
