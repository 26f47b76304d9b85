# the 1.2 GHz grade, read ahead of the functional constraints
set ::grade 1200
