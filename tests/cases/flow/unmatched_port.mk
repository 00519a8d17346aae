# expect: warnings while reading tests/cases/flow/unmatched_port.sdc
# constraints that name a port the block does not have
override SDC_FUNC = tests/cases/flow/unmatched_port.sdc
