include flow/flow.mk
