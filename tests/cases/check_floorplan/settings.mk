include flow/config.mk
export CELL_AREA = 816000
