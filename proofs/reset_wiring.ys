hierarchy -check
proc
flatten
opt_clean
