# Revision B budgets

set candidate_budget 3.71
set entropy_budget 3.57
