source constraints/shift.sdc
