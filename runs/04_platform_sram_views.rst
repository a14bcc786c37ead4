SRAM views: the PDK's Liberty against the platform's copy
=========================================================

The platform's copies of the single-port SRAM views give the output bus a
capacitance limit of ``"6.4e-14"``, in a library whose unit is the picofarad. The
PDK's own views give 0.064 pF. Placement was run once with the platform's views
for the three single-port macros and otherwise as in run 03. The design repair
found 256 capacitance violations, all on the outputs of those macros (the first
being ``u_cal.u_macro/A_DOUT[32]``), could mend none of them, and inserted 635
buffers in 631 nets.

=====================  ====================  ===================
                       Platform views        PDK views (run 03)
=====================  ====================  ===================
capacitance misses     256                   13
buffers inserted       635                   553
steering read, guard   0.174 ns              0.399 ns
band view
=====================  ====================  ===================

Every output of the four single-port macros breaks the limit whatever drives
it, and repair buffers the reads that the architecture wants to be bare. The
flow's kit set-up therefore takes the SRAM views from the PDK, whose LEF files
are the same as the platform's. Sign-off looks up the platform's copies first,
so its electrical check may report these pins until they are listed as macro
pins with the limit of the constraints.
