# expect: check_setup is not clean
# constraints with the clock alone, which leave every port unconstrained
override SDC_FUNC = tests/cases/flow/clock_only.sdc
