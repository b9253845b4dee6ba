# das_demod_f3 physical settings, read after those of das_demod

# Six history memories in two rows of three
set frequencies 3

# Size the core from the synthesized cells until the first full pass has
# measured them
set core_outline {}
