[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_rtlil model.il
prep -top spc

[files]
model.il
