# das_demod_f3 physical settings, read after those of das_demod

# Six history memories in two rows of three
set frequencies 3

# Core outline for 53% at 1.3:1 from the first full pass (run f3a): the
# final standard cells took 1,050,732 um2 without fill and decap and the
# macros 1,368,988 um2, so the core is 4,565,509 um2
set core_outline {2436.22 1874.01}
