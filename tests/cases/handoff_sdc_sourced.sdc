# Bad hand-off constraints: a mode that still reads the project's constraints

source constraints/tag_bank.func.sdc
