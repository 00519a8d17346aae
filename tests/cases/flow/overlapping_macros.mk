# expect: overlap with other macros
# a core too small for the macro row, with the central gap allowed to vanish
export CORE_UTILIZATION = 80
export MACRO_GAP_MIN = -1000
