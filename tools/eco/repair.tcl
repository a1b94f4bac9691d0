# the comparator of the new cone needs the repair's higher effort, which rebuilds its ripple adder into a faster form
set_effort high
