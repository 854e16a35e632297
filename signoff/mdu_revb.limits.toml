# Mode-decision unit, revision B: the budgets that the specification tightens

# Candidate and entropy budgets; a stream's ready takes its interface's budget
[[timing.port]]
name = ["cand_*"]
modes = ["func"]
input_ns = [0.0, 3.71]
output_ns = [0.0, 3.71]

[[timing.port]]
name = ["ent_*"]
modes = ["func"]
input_ns = [0.0, 3.57]
output_ns = [0.0, 3.57]

# Cells that revision B adds, resizes or moves against revision A
[[goal]]
figure = "cells_changed"
value = "cells_added + cells_resized + cells_moved"
max = 500
