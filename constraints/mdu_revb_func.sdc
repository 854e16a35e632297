# Mode-decision unit revision B, functional mode

source constraints/mdu_revb_budgets.sdc
source constraints/mdu_func.sdc
