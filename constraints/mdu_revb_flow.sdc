# Mode-decision unit revision B, constraints for the flow

source $::env(MDU_CONSTRAINTS)/mdu_revb_budgets.sdc

# Revision B starts from revision A's routed database, whose tree is built
set ::clock_tree_built 1

source $::env(MDU_CONSTRAINTS)/mdu_flow.sdc
