set "::so::activity(clk)" {2e+08 0.5}
set "::so::activity(din)" {1e+06 0.5}
set "::so::activity(u1.A)" {1e+06 0.5}
set "::so::activity(u1.X)" {2e+06 0.5}
set "::so::activity(u_correlator.u_fft.r0\[0\].X)" {1e+08 0.5}
set "::so::activity(u2.X)" {1e+06 0.5}
set "::so::activity(u3.X)" {1e+09 0.5}
set "::so::activity(u6.X)" {1e+09 0.5}
foreach name [array names ::so::activity] {
    puts $name
}
