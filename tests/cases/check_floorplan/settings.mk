include flow/config.mk
