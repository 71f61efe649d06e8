read_rtlil {input}
hierarchy -top tieke_dcg
proc
flatten
opt_clean
rename tieke_dcg {name}
hierarchy -top {name}
write_rtlil {output}
