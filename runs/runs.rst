Runs
====

Each run that decided something, in order. Cells are those of synthesis.
Slack is at the slow corner, with ideal clocks up to placement, with
placement or global-route parasitics after the clock tree, and with
extracted parasitics once routed. Hold at placement and after global
routing is before its repair. Overflow is the global router's total, and
DRC is the detailed router's own count, or the kit's deck in a sign-off
run. Sign-off rows give the worst slack over both modes and every corner
with extracted parasitics, hold at the fast corner in shift mode.

===  ============  ===================  ======  =====  ========  ========  =========  ========  ===  ======================
Run  Stage         RTL                  Cells   Util   WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Record
===  ============  ===================  ======  =====  ========  ========  =========  ========  ===  ======================
1    synthesis     by unit, 2 branches  65,458  .      .         .         .          .         .    :doc:`unit_counts`
2    synthesis     by unit, 4 branches  76,965  .      .         .         .          .         .    :doc:`unit_counts`
3    placement     fit stand-in         66,143  51.8%  -0.826    -0.826    -0.684     .         .    :doc:`place_viterbi`
4    placement     whole                66,145  52.6%  -0.182    -0.182    -0.674     .         .    :doc:`place_viterbi`
5    placement     whole                65,090  53.0%  -0.180    -0.341    -0.667     .         .    :doc:`place_chains`
6    placement     whole                65,090  52.9%  -0.061    -0.061    -0.661     .         .    :doc:`place_chains`
7    placement     whole                65,090  52.9%  -0.143    -0.254    -0.670     .         .    :doc:`place_chains`
8    placement     whole                65,563  52.8%  -0.177    -0.287    -0.670     .         .    :doc:`place_outline`
9    clock tree    whole                65,563  .      +0.656    0         +0.051     .         .    :doc:`cts_first`
10   global route  whole                65,563  .      +0.248    0         -0.078     1,106     .    :doc:`place_channels`
11   placement     whole                65,650  52.7%  -0.013    -0.013    -0.680     .         .    :doc:`place_channels`
12   clock tree    whole                65,650  .      +0.768    0         +0.053     .         .    :doc:`cts_first`
13   global route  whole                65,650  .      +0.690    0         -0.044     128       .    :doc:`place_channels`
14   routed        whole                65,650  .      +1.282    0         -0.599     .         0    :doc:`route_first`
15   routed        whole                65,650  .      +0.742    0         +0.052     .         0    :doc:`route_first`
16   placement     whole                65,650  52.7%  +0.444    0         -0.657     .         .    :doc:`signoff_slack`
17   routed        whole                65,650  .      +0.079    0         +0.051     .         0    :doc:`signoff_slack`
18   routed        whole                65,650  .      +0.778    0         +0.051     300       0    :doc:`signoff_slack`
19   ECO           whole                65,650  .      +0.519    0         +0.051     .         0    :doc:`route_eco`
20   ECO           whole                65,625  .      +0.670    0         +0.053     .         0    :doc:`route_eco`
21   sign-off      whole                65,650  .      met       0         met        .         .    :doc:`signoff_first`
22   sign-off      whole                65,618  54.4%  +0.637    0         +0.026     .         0    :doc:`signoff_first`
23   make signoff  whole                65,618  54.4%  +0.637    0         +0.026     .         0    :doc:`signoff_first`
24   routed        run 22, wider tree   65,618  .      +0.665    0         +0.051     .         0    :doc:`clock_tree`
25   sign-off      run 22, wider tree   65,618  .      +0.626    0         +0.048     .         .    :doc:`clock_tree`
26   synthesis     by unit, 2 branches  57,740  .      .         .         .          .         .    :doc:`unit_counts`
27   synthesis     by unit, 4 branches  64,663  .      .         .         .          .         .    :doc:`unit_counts`
28   routed        regen, bin search    63,935  52.6%  +0.822    0         +0.061     .         0    :doc:`closure_layout`
29   routed        closure              58,042  51.4%  +1.027    0         +0.053     .         0    :doc:`closure_layout`
30   routed        closure, ties        58,042  53.2%  +0.347    0         +0.055     .         0    :doc:`closure_layout`
31   sign-off      closure, ties        58,042  53.2%  +0.403    0         +0.050     .         .    :doc:`closure_layout`
32   sign-off      closure, ties        58,035  54.5%  +0.403    0         +0.050     .         0    :doc:`signoff_closure`
33   sign-off      timing reference     58,035  .      .         .         .          .         .    :doc:`signoff_closure`
34   make signoff  release              58,035  54.5%  +0.403    0         +0.050     .         0    :doc:`release_1_0`
35   CI            x as free values     58,035  53.2%  .         .         .          .         .    :doc:`signoff_closure`
36   CI            x as don't-care      58,035  53.2%  .         .         .          .         .    :doc:`signoff_closure`
37   power trace   run 34's layout      58,035  .      .         .         .          .         .    :doc:`power`
38   routed        power trial 1        59,089  53.3%  +1.045    0         +0.051     41        0    :doc:`power`
39   routed        power trial 2        59,937  53.5%  +1.151    0         +0.052     107       0    :doc:`power`
40   sign-off      extra DRC rules      59,937  .      .         .         .          .         0    :doc:`release_1_1`
41   make signoff  power round          59,930  54.6%  +1.157    0         +0.017     .         0    :doc:`release_1_1`
42   make signoff  1.1 on b8923b0       59,930  54.6%  +1.157    0         +0.017     .         0    :doc:`release_1_1`
43   make signoff  release 1.1          59,930  54.6%  +1.157    0         +0.017     .         0    :doc:`release_1_1`
44   CI            release 1.1          59,930  53.5%  .         .         .          .         .    :doc:`release_1_1`
45   CI            base, x free         59,930  .      .         .         .          .         .    :doc:`release_1_2`
46   sign-off      base with spares     59,930  .      .         .         .          .         .    :doc:`release_1_2`
47   routed        spares, chain heads  59,930  54.1%  .         .         .          .         .    :doc:`release_1_2`
48   sign-off      ECO on run 47        59,878  .      met       0         +0.042     .         .    :doc:`release_1_2`
49   routed        input hold margin    59,930  54.1%  .         .         .          .         .    :doc:`release_1_2`
50   sign-off      input hold margin    59,930  .      met       0         +0.045     .         .    :doc:`release_1_2`
51   routed        routed hold margin   59,930  54.1%  +0.773    0         +0.071     258       0    :doc:`release_1_2`
52   sign-off      base, timing         59,930  .      +0.870    0         +0.060     .         .    :doc:`release_1_2`
53   sign-off      base, record         59,930  55.3%  +0.870    0         +0.060     .         .    :doc:`release_1_2`
54   sign-off      ECO, record          59,878  55.3%  +0.863    0         +0.060     .         .    :doc:`release_1_2`
55   make signoff  base on 7104c5a      59,930  55.3%  +0.870    0         +0.060     .         0    :doc:`release_1_2`
56   make signoff  release 1.2          59,878  55.3%  +0.863    0         +0.060     .         0    :doc:`release_1_2`
57   make signoff  base on 1f6eeb5      59,930  55.3%  +0.870    0         +0.060     .         0    :doc:`release_1_2`
58   CI            release 1.2          59,878  54.1%  .         .         .          .         .    :doc:`release_1_2`
59   sign-off      1.2 at 7.69 ns       59,878  .      +0.043    0         +0.060     .         .    :doc:`release_1_3`
60   routed        130 MHz, 1.2 spares  60,060  54.1%  +0.384    0         +0.071     .         0    :doc:`release_1_3`
61   sign-off      run 60, record       60,060  55.4%  +0.409    0         +0.041     .         0    :doc:`release_1_3`
62   sign-off      1.1 rebuilt, timing  59,930  .      +1.157    0         +0.017     .         .    :doc:`release_1_3`
63   sign-off      1.2 base, no spares  59,930  .      +1.063    0         +0.038     .         .    :doc:`release_1_3`
64   window test   1.2 RTL              .       .      .         .         .          .         .    :doc:`release_1_3`
65   routed        spares at logic      60,060  54.1%  +0.391    0         +0.070     .         0    :doc:`release_1_3`
66   routed        input hold 0.05      60,060  54.1%  +0.405    0         +0.071     .         0    :doc:`release_1_3`
67   sign-off      run 66, record       60,060  55.5%  +0.449    0         +0.048     .         .    :doc:`release_1_3`
68   routed        scan input hold 0.1  60,060  54.1%  +0.372    0         +0.073     15        0    :doc:`release_1_3`
69   sign-off      run 68, record       60,060  55.5%  +0.454    0         +0.072     .         .    :doc:`release_1_3`
70   make signoff  release 1.3          60,060  55.5%  +0.454    0         +0.072     .         0    :doc:`release_1_3`
71   make signoff  1.2 on 64515f1       59,878  55.3%  +0.863    0         +0.060     .         0    :doc:`release_1_3`
72   CI            release 1.3          59,878  54.1%  .         .         .          .         .    :doc:`release_1_3`
73   routed        shift ECO, 1.3 copy  60,060  54.1%  +0.372    0         +0.102     .         0    :doc:`release_1_4`
74   clock tree    three layouts        .       .      .         .         .          .         .    :doc:`release_1_4`
75   global route  compact A            59,878  67.8%  +1.090    0         +0.016     2,124     .    :doc:`release_1_4`
76   global route  compact B            59,878  67.8%  +1.142    0         -0.018     214       .    :doc:`release_1_4`
77   global route  compact C            59,878  67.8%  +1.118    0         -0.010     507       .    :doc:`release_1_4`
78   global route  compact D            59,878  67.7%  +1.255    0         +0.023     76        .    :doc:`release_1_4`
79   sign-off      D routed, record     59,878  69.2%  +0.745    0         +0.060     .         0    :doc:`release_1_4`
80   sign-off      run 79, extra DRC    59,878  .      .         .         .          .         .    :doc:`release_1_4`
81   placement     channels at 40%      59,878  67.8%  -0.967    -1.464    .          .         .    :doc:`release_1_4`
82   placement     channels at 70%      59,878  67.8%  -31.12    -1,014    .          .         .    :doc:`release_1_4`
83   global route  three fences         59,878  67.8%  +0.959    0         -0.105     784       .    :doc:`release_1_4`
84   global route  slot fences          59,878  67.8%  -3.460    -3.460    -0.014     361       .    :doc:`release_1_4`
85   make signoff  release 1.4          59,878  69.2%  +0.745    0         +0.060     .         0    :doc:`release_1_4`
86   make signoff  1.2 on 3f0373c       59,878  55.3%  +0.863    0         +0.060     .         0    :doc:`release_1_4`
87   make signoff  1.3 on 3f0373c       60,060  55.5%  +0.454    0         +0.072     .         0    :doc:`release_1_4`
88   CI            release 1.4          59,878  54.1%  .         .         .          .         .    :doc:`release_1_4`
89   synthesis     self-test, first     62,107  .      .         .         .          .         .    :doc:`release_1_5`
90   global route  self-test layout 1   62,107  .      .         .         .          210       .    :doc:`release_1_5`
91   routed        self-test layout 1   62,107  .      .         .         .          .         0    :doc:`release_1_5`
92   routed        layout 2             .       .      .         .         .          .         0    :doc:`release_1_5`
93   routed        layout 3             .       .      .         .         .          .         0    :doc:`release_1_5`
94   sign-off      run 93, record       62,059  .      +0.465    0         +0.062     .         0    :doc:`release_1_5`
95   sign-off      run 93, extra DRC    62,059  .      .         .         .          .         .    :doc:`release_1_5`
96   sign-off      layout 4, timing     .       .      +0.863    0         +0.065     .         .    :doc:`release_1_5`
97   sign-off      layout 5, timing     .       .      +0.526    0         +0.061     .         .    :doc:`release_1_5`
98   routed        layout 6             62,112  55.7%  +0.845    0         +0.071     .         0    :doc:`release_1_5`
99   sign-off      run 98, record       62,112  57.2%  +0.835    0         +0.067     .         0    :doc:`release_1_5`
100  fault check   run 98, all levels   62,112  .      .         .         .          .         .    :doc:`release_1_5`
101  sign-off      run 98, self-test    62,112  .      .         .         .          .         .    :doc:`release_1_5`
102  global route  power recovery       62,112  .      +1.101    0         +0.056     .         .    :doc:`release_1_5`
103  routed        layout 7             62,112  55.7%  +0.692    0         +0.071     .         0    :doc:`release_1_5`
104  sign-off      run 103, record      62,112  .      +0.710    0         .          .         .    :doc:`release_1_5`
105  sign-off      run 103, extra DRC   62,112  .      .         .         .          .         .    :doc:`release_1_5`
106  routed        layout 8             62,112  55.7%  +0.623    0         +0.071     .         0    :doc:`release_1_5`
107  sign-off      run 106, record      62,112  57.1%  +0.635    0         +0.067     .         0    :doc:`release_1_5`
108  sign-off      run 106, extra DRC   62,112  .      .         .         .          .         0    :doc:`release_1_5`
109  sign-off      run 106, self-test   62,112  .      .         .         .          .         .    :doc:`release_1_5`
110  fault check   run 106, all levels  62,112  .      .         .         .          .         .    :doc:`release_1_5`
111  sign-off      1.2 power, timing    59,878  .      +0.863    0         +0.060     .         .    :doc:`release_1_5`
112  rebuild       1.2 to 1.4, 3f0373c  .       .      .         .         .          .         .    :doc:`release_1_5`
113  make signoff  release 1.5          62,112  57.1%  +0.635    0         +0.067     .         0    :doc:`release_1_5`
114  make signoff  1.2 on 421810a       59,878  55.3%  +0.863    0         +0.060     .         0    :doc:`release_1_5`
115  make signoff  1.3 on 421810a       60,060  55.5%  +0.454    0         +0.072     .         0    :doc:`release_1_5`
116  make signoff  1.4 on 421810a       59,878  69.2%  +0.745    0         +0.060     .         0    :doc:`release_1_5`
117  CI            release 1.5          59,878  54.1%  .         .         .          .         .    :doc:`release_1_5`
118  sign-off      1.4, extra DRC       .       .      .         .         .          .         0    :doc:`release_1_6`
119  power, ir     four levels, fast    .       .      .         .         .          .         .    :doc:`release_1_6`
120  power, ir     four levels, slow    .       .      .         .         .          .         .    :doc:`release_1_6`
121  power, ir     shift, self-test     .       .      .         .         .          .         .    :doc:`release_1_6`
122  make signoff  1.2 on 3ad68f5       59,878  .      +0.863    0         +0.060     .         .    :doc:`release_1_6`
123  parasitics    1.2, router's SPEF   59,878  .      +0.774    0         +0.064     .         .    :doc:`release_1_6`
124  make signoff  release 1.6, 1.2     59,878  55.3%  +0.863    0         +0.060     .         0    :doc:`release_1_6`
125  rebuild       4 levels, 421810a    .       .      .         .         .          .         .    :doc:`release_1_6`
126  sign-off      run 125 1.4, extra   .       .      .         .         .          .         0    :doc:`release_1_6`
127  reliability   release 1.6, 1.2     59,878  .      .         .         .          .         .    :doc:`release_1_6`
128  make signoff  release 1.6, 1.3     60,060  55.5%  +0.454    0         +0.072     .         0    :doc:`release_1_6`
129  reliability   release 1.6, 1.3     60,060  .      .         .         .          .         .    :doc:`release_1_6`
130  make signoff  release 1.6, 1.4     59,878  69.2%  +0.745    0         +0.060     .         0    :doc:`release_1_6`
131  reliability   release 1.6, 1.4     59,878  .      .         .         .          .         .    :doc:`release_1_6`
132  make signoff  release 1.6, 1.5     62,112  57.1%  +0.635    0         +0.067     .         0    :doc:`release_1_6`
133  reliability   release 1.6, 1.5     62,112  .      .         .         .          .         .    :doc:`release_1_6`
134  CI            release 1.6          .       .      .         .         .          .         .    :doc:`release_1_6`
135  layout        1.7, four levels     .       .      .         .         .          .         0    :doc:`release_1_7`
136  frozen        1.2 against 1.6      .       .      .         .         .          .         .    :doc:`release_1_7`
137  model         METRIC_SHIFT range   .       .      .         .         .          .         .    :doc:`metric_range`
138  equivalence   1.2 placed           59,966  .      .         .         .          .         .    :doc:`release_1_7`
139  sign-off      1.7, 1.2, record     59,966  55.4%  +0.935    0         +0.078     .         0    :doc:`release_1_7`
140  sign-off      1.7, 1.2, extra      .       .      .         .         .          .         0    :doc:`release_1_7`
141  sign-off      1.7, 1.3, extra      .       .      .         .         .          .         0    :doc:`release_1_7`
142  sign-off      1.7, 1.3, record     60,129  55.3%  +0.524    0         +0.056     .         0    :doc:`release_1_7`
143  power         1.7, 1.5, first      .       .      .         .         .          .         .    :doc:`release_1_7`
144  reliability   1.7, 1.2             59,966  .      .         .         .          .         .    :doc:`release_1_7`
145  make signoff  1.7, 1.4, record     .       .      .         .         .          .         .    :doc:`release_1_7`
146  layout        1.7, 1.3, net again  .       .      .         .         .          .         0    :doc:`release_1_7`
147  power, slack  1.5, recovery        .       .      +0.936    0         +0.052     .         .    :doc:`release_1_7`
148  power         1.6, 1.5 rebuilt     .       .      .         .         .          .         .    :doc:`release_1_7`
149  sign-off      1.7, 1.4, record     59,966  69.3%  +0.815    0         +0.061     .         0    :doc:`release_1_7`
150  power, slack  1.5, density 0.70    .       .      +0.531    0         +0.073     .         0    :doc:`release_1_7`
151  power, slack  1.5, tree untimed    .       .      +0.651    0         +0.072     .         0    :doc:`release_1_7`
152  sign-off      1.7, 1.5, record     62,399  56.9%  +0.531    0         +0.073     .         0    :doc:`release_1_7`
153  reliability   1.7, 1.4             59,966  .      .         .         .          .         .    :doc:`release_1_7`
154  reliability   1.7, 1.5             62,399  .      .         .         .          .         .    :doc:`release_1_7`
155  make signoff  release 1.7, 1.3     60,129  55.3%  +0.524    0         +0.056     .         0    :doc:`release_1_7`
156  make signoff  release 1.7, 1.2     59,966  55.4%  +0.935    0         +0.078     .         0    :doc:`release_1_7`
157  make signoff  release 1.7, 1.4     59,966  69.3%  +0.815    0         +0.061     .         0    :doc:`release_1_7`
158  make signoff  release 1.7, 1.5     62,399  56.9%  +0.531    0         +0.073     .         0    :doc:`release_1_7`
159  reliability   release 1.7, 1.3     60,129  .      .         .         .          .         .    :doc:`release_1_7`
160  CI            release 1.7          .       .      .         .         .          .         .    :doc:`release_1_7`
161  measurements  1.7, integration     .       .      .         .         .          .         .    :doc:`release_1_7`
162  bench         1.5, sent list cut   .       .      .         .         .          .         .    :doc:`release_1_7`
163  CI            with the repeat run  .       .      .         .         .          .         .    :doc:`release_1_7`
164  mutants       1.5, repeat run      .       .      .         .         .          .         .    :doc:`release_1_7`
165  sign-off      1.7, 1.4, extra      .       .      .         .         .          .         .    :doc:`release_1_7`
166  sign-off      1.7, 1.5, extra      .       .      .         .         .          .         .    :doc:`release_1_7`
167  model         METRIC_SHIFT, first  .       .      .         .         .          .         .    :doc:`metric_range`
168  model         METRIC_SHIFT, whole  .       .      .         .         .          .         .    :doc:`metric_range`
169  model         METRIC_SHIFT, again  .       .      .         .         .          .         .    :doc:`metric_range`
170  CI            with the range docs  .       .      .         .         .          .         .    .
171  sign-off      1.7, 1.4, extra      .       .      .         .         .          .         0    :doc:`release_1_7`
172  sign-off      1.7, 1.5, extra      .       .      .         .         .          .         0    :doc:`release_1_7`
173  netlist sim   1.2, SRAMs unknown   .       .      .         .         .          .         .    :doc:`netlist_bench`
174  netlist sim   1.2, SRAMs seeded    .       .      .         .         .          .         .    :doc:`netlist_bench`
175  bench         RTL, random start    .       .      .         .         .          .         .    :doc:`netlist_bench`
176  netlist sim   1.7, 1.2             .       .      .         .         .          .         .    :doc:`netlist_bench`
177  netlist sim   1.7, 1.3             .       .      .         .         .          .         .    :doc:`netlist_bench`
178  netlist sim   1.7, 1.4             .       .      .         .         .          .         .    :doc:`netlist_bench`
179  netlist sim   1.7, 1.5             .       .      .         .         .          .         .    :doc:`netlist_bench`
180  sign-off      1.7, 1.3, extra      .       .      .         .         .          .         0    :doc:`release_1_7`
181  views         1.7, own clocks      .       .      .         .         .          .         .    :doc:`release_1_7`
182  sign-off      1.7, 1.2, density    .       .      .         .         .          .         91   :doc:`release_1_7`
183  mutants       1.2, list edges      .       .      .         .         .          .         .    :doc:`release_1_7`
184  mutants       1.5, list edges      .       .      .         .         .          .         .    :doc:`release_1_7`
185  netlist sim   1.7, 1.2, edges      .       .      .         .         .          .         .    :doc:`netlist_bench`
186  netlist sim   1.7, 1.3, edges      .       .      .         .         .          .         .    :doc:`netlist_bench`
187  netlist sim   1.7, 1.4, edges      .       .      .         .         .          .         .    :doc:`netlist_bench`
188  netlist sim   1.7, 1.5, edges      .       .      .         .         .          .         .    :doc:`netlist_bench`
189  make signoff  031f5af, 1.2         59,966  55.4%  +0.935    0         +0.078     .         0    :doc:`release_1_7`
190  CI            f6620f8              .       .      .         .         .          .         .    .
191  model         edge carriers        .       .      .         .         .          .         .    :doc:`metric_range`
192  model         shift 10, spread     .       .      .         .         .          .         .    :doc:`metric_range`
193  model         edge width           .       .      .         .         .          .         .    :doc:`metric_range`
194  model         single windows       .       .      .         .         .          .         .    :doc:`metric_range`
195  model         shift 12, spread     .       .      .         .         .          .         .    :doc:`metric_range`
196  model         THRESHOLD 0x40       .       .      .         .         .          .         .    :doc:`metric_range`
197  CI            b6cfaee              .       .      .         .         .          .         .    .
198  density       fill, first rules    .       .      .         .         .          .         .    :doc:`fill`
199  density       fill                 .       .      .         .         .          .         .    :doc:`fill`
200  DRC, LVS      fill                 .       .      .         .         .          .         0    :doc:`fill`
201  density       fill, three levels   .       .      .         .         .          .         .    :doc:`fill`
202  DRC           fill, extra rules    .       .      .         .         .          .         .    :doc:`fill`
203  extraction    fill                 .       .      .         .         .          .         .    :doc:`fill`
204  DRC           fill, 1.3            .       .      .         .         .          .         .    :doc:`fill`
205  DRC           fill, 1.4            .       .      .         .         .          .         .    :doc:`fill`
206  DRC           fill, 1.5            .       .      .         .         .          .         .    :doc:`fill`
207  sign-off      rebuilt 1.2          .       .      +0.935    0         +0.078     .         .    :doc:`fill`
208  DRC           fill, extra rules    .       .      .         .         .          .         0    :doc:`fill`
209  CI            f73981c              .       .      .         .         .          .         .    .
210  CI            48d1764              .       .      .         .         .          .         .    .
211  unit tests    copy, late metric    .       .      .         .         .          .         .    :doc:`window_sum`
212  CI            e14141d              .       .      .         .         .          .         .    :doc:`window_sum`
213  bench checks  window_sum           .       .      .         .         .          .         .    :doc:`window_sum`
214  bench checks  copy, late metric    .       .      .         .         .          .         .    :doc:`window_sum`
215  bench checks  self-test level      .       .      .         .         .          .         .    :doc:`window_sum`
216  bench checks  130 MHz grade        .       .      .         .         .          .         .    :doc:`window_sum`
217  netlist       bench, window_sum    .       .      .         .         .          .         .    :doc:`window_sum`
218  CI            e9da37f              .       .      .         .         .          .         .    :doc:`window_sum`
===  ============  ===================  ======  =====  ========  ========  =========  ========  ===  ======================

Runs 24 and 25 rebuilt the clock tree of run 22's placement with wider sink
clusters and routed and signed off only its timing, clock and electrical
checks. Run 31 ran sign-off's slack, electrical and clock checks alone, and
run 33 its bench and mutant checks alone. Run 34 is the release run:
``make signoff`` with the release bars from a clean checkout. The
cancellation depth of the model, before and after the whole-burst
re-estimate, is recorded in :doc:`cancellation_depth`, and the power by group
in :doc:`power`.

Run 37 computed one flop's power in both power engines, and runs 38 and 39
measured each power trial with sign-off's power check alone on its routed
layout. Run 40 ran sign-off's DRC check with the kit's extra rules on the
layout of run 39, which runs 41 and 42 rebuilt unchanged. Run 41 was
``make signoff`` of the working tree with ``--record``. Runs 42 and 43 were
``make signoff`` with the release bars from clean checkouts of b8923b0 and of
the release commit 3632376, which differ only in the wording of the
project's own ``cell_count`` row. Run 44 was ``make ci`` (``.ci/run``) from a
clean checkout of 3632376.

Runs 45 to 58 made release 1.2. Run 45 was the equivalence job of CI alone,
and run 46 a sign-off run on the first base with spares, whose structure
check failed. Runs 47, 49 and 51 built the base layout with the flow. Run 48
ran sign-off's logic and timing checks on the ECO'd layout of run 47, and
runs 50 and 52 its timing checks on the bases of runs 49 and 51. The build
folder of runs 45 to 52 was not kept, so their rows give only the figures
noted at the time. Runs 53 and 54 were sign-off with ``--record`` and the
subset of checks that measures the recorded figures, on the base under the
name ``golconda_abd-base`` and on the ECO'd layout. Run 55 was
``make signoff-base`` with the release bars on commit 7104c5a: sign-off
passed, but the floorplan and scan shift checks failed on the spare flops.
Runs 56 and 57 were ``make signoff`` and ``make signoff-base`` with the
release bars, one after the other, from one clean checkout of the release
commit 1f6eeb5, and run 58 was ``make ci`` from another.

Runs 59 to 72 made release 1.3, the 130 MHz grade. Run 59 timed release
1.2's ECO'd layout in sign-off's timing checks with the grade's constraints.
Run 60 was the grade's first layout, with release 1.2's spare plan, and run 61
its whole sign-off with ``--record``, which passed but left the shift-mode
hold at +0.041 ns. Runs 62 and 63 timed release 1.1, rebuilt from commit
3632376, and release 1.2's base built without its spares, to find what the
spares cost. Run 64 was ``make check-window``. Run 65 placed and routed the
grade with the spare groups at the logic in a scratch folder, and runs 66 and
68 were the layouts with a larger input hold margin and with the scan inputs'
own margin, each followed by sign-off with ``--record`` and the checks that
measure the recorded figures (runs 67 and 69). Slack and hold of the routed
rows are the flow's own, after its routed repair. Runs 70
and 71 were ``make signoff-130`` and ``make signoff`` with the release bars,
one after the other, from one clean checkout of the release commit 64515f1,
and run 72 was ``make ci`` (``.ci/run``) from a clean checkout of 2553e1b,
whose build inputs are those of 64515f1.

Runs 73 to 88 made release 1.4, the compact derivative. Run 73 tried the
routed shift-mode hold repair on a copy of release 1.3's routed layout. Run
74 reported the clock trees of releases 1.2 and 1.3 and of the derivative's
layout of run 79 with ``scripts/report_clock_tree.tcl``, and ran the tree
step alone on copies of their placements with other clocks. Runs 75 to 78
took four floorplans of the compact outline to global routing (A to D in
``runs/release_1_4.rst``). Run 79 routed floorplan D with the shift-mode
repair, rebuilt it byte for byte in the derivative's own build folder, and
signed it off with ``--record``. Run 80 ran sign-off's DRC check with the
kit's extra rules on that layout, which stopped at the step's 180-minute
time-out. Runs 81 to 84 tried to keep other logic
out of the pin channels: partial placement blockages at 40% and 70% to
placement, and fences for the three channels and for the two slot channels
to global routing. Slack and hold of the global-route rows are the flow's
own. Runs 85, 86 and 87 were ``make signoff-compact``, ``make signoff`` and
``make signoff-130`` with the release bars, one after the other, from one
clean checkout of the release commit 3f0373c, and run 88 was
``make ci`` (``.ci/run``) from a clean checkout of 895c3c6, whose build inputs
are those of 3f0373c.

Runs 89 to 117 made release 1.5, the memory self-test level
``golconda_abd_mbist``. Run 89 synthesized the first self-test RTL, and runs
90 to 93 were its first three layouts, each from the one before with one
change. The machine that built runs 89 to 97 was replaced, and their build
folders were lost with it, so their rows give only the figures noted at the
time. Run 94 was sign-off with ``--record`` on the third layout, which
failed on mutants and power, and run 95 the kit's extra DRC rules on it,
stopped by hand when the layout changed. Runs 96 and 97 timed the fourth and
fifth layouts in sign-off's timing checks. Run 98 built the sixth layout
with the final RTL, run 99 signed it off with ``--record``, which failed on
the power goal alone (36.804 mW), run 100 ran the fault check on its RTL and
both netlists, and run 101 measured the self-test's own power and drop on
it. Run 102 tried power recovery on its global routes at four margins in the
layout tool (its row gives the 1.0 ns trial). Run 103 built the seventh
layout with the recovery, and run 104 signed it off with ``--record`` until
its power and timing checks had shown 36.680 mW and an SRAM read 0.122 ns
under release 1.2's, when it was stopped with the extra DRC of run 105. Run
106 built the eighth layout, run 107 signed it off with ``--record``, run
108 ran the extra DRC rules on it, run 109 measured the self-test's power and
drop, and run 110 ran the fault check on its three levels with the check's
bad inputs. Run 111 timed release 1.2's ECO'd layout, built on this machine,
in sign-off's power and slack checks, which gave run 56's figures, and run
112 rebuilt releases 1.2, 1.3 and 1.4 from their release commit 3f0373c for
the byte comparison. Runs 113 to 116 were ``make signoff-mbist``,
``make signoff``, ``make signoff-130`` and ``make signoff-compact``, one after
the other, from one clean checkout of the release commit 421810a, and
run 117 was ``make ci`` (``.ci/run``) from another.

Runs 118 to 134 made release 1.6, the current density, corner and shift
power and delivered parasitics of the four levels. Runs 118 to 121 ran on a
machine that was replaced before their folders were copied: run 118 ran the
kit's extra DRC rules on release 1.4's layout to the end, and runs 119 to
121 were the first power runs at the slow and fast corners, in scan shift
and during the self-test, whose figures runs 127 to 133 repeat. Run 122 was
``make signoff`` on a clean checkout of 3ad68f5, stopped after its timing
and power checks, and run 123 timed its layout with the router's SPEF views
against sign-off's tables, which showed them up to 101 ps optimistic. Runs
124 to 133 were the four levels' release targets and reliability targets in
one clean checkout, from 4d0d0bc brought to b6d04b2, run 125 rebuilt the
four levels from release 1.5's commit 421810a for the byte comparison, and
run 126 ran the extra DRC rules again on run 125's release 1.4 layout. Run
134 was ``.ci/run`` from a clean checkout of e249aba.

Runs 135 to 166 made release 1.7, the repairs of the RTL and the four levels
laid out again. Run 135 built the four layouts on d158ca7. Run 136 compared
``golconda_abd``'s new layout with release 1.6's in sign-off's frozen check,
run 137 measured the model's METRIC_SHIFT range, and run 138 proved the
placed netlist. Runs 139, 142, 149 and 152 signed the four layouts off with
``--record``, and run 145, ``make signoff-compact`` with ``--record``, was
refused, since that target passes the release bars. Runs 140 and 141 ran the
kit's extra DRC rules, run 141 on ``golconda_abd_130``'s layout of run 142.
Runs 143, 147, 148, 150 and 151 were ``--only power,slack`` runs of the
self-test level's layouts in folders of their own, and run 146 checked the
130 MHz grade's DEF with the open extractor after its tie net was routed
again. Runs 144, 153, 154 and 159 were the reliability targets. Runs 155 to
158 were the four release targets, one after the other, in one clean
checkout of 0b25dab, and run 160 was ``.ci/run`` from another. Run 161 made
the integration notes' own measurements on the release layouts, run 162 ran
the bench with the self-test level's sent-list clear inverted, run 163 was
``.ci/run`` on 2729889 with the repeat test, and run 164 ran sign-off's
bench, coverage and mutant checks on the self-test level with it. Runs 165
and 166 ran the kit's extra DRC rules on the compact derivative's and the
self-test level's layouts, and were stopped by hand after 77 minutes,
before those rules ended.

Runs 167 and 168 measured the model's METRIC_SHIFT range with the bursts
placed where they raise the window mean the most, from the first slot and
wholly within the scored offsets, and run 169 repeated run 137 on the same
commit (:doc:`metric_range`). Run 170 was ``.ci/run`` from a clean checkout
of 8498b2d, which holds those documents, the bound on MESSAGES_SENT's delay
and the size row with release 1.7's cells: 10 of 10 steps passed in 8.5
minutes, the 34 check tests among them.

Runs 171 and 172 ran the kit's extra DRC rules on the release 1.7 layouts
of the compact derivative and the self-test level (:doc:`release_1_7`). Runs 173
to 179 put the bench on the netlists (:doc:`netlist_bench`): run 173 on
``golconda_abd``'s final netlist with the SRAM models unknown at start, run
174 with them filled, run 175 on the RTL with every bit drawn at random at
start, and runs 176 to 179 ``make bench-netlist`` on each level from
9fbfa84. Run 181 was the view load check and its damaged copies on every
level, with the clocks taken from each level's constraints view. Run 180 ran the
extra DRC rules on the grade's release layout, and run 182 the density
rules, with the main and extra decks, on ``golconda_abd``'s. Runs 183 and
184 were sign-off's bench, coverage and mutant checks on ``golconda_abd``
and the self-test level with the sent list's new edge tests, and runs 185
to 188 ``make bench-netlist`` on each level with them, from 8b1d044. Run
189 was ``make signoff`` with the release bars from a clean checkout of
031f5af, with the netlist bench and the new view load check among its own
checks. Run 190 was ``.ci/run`` from a clean checkout of f6620f8: 10 of
10 steps passed in 10 minutes.

Runs 191 to 196 measured on the model how lone bursts are lost with their
carrier on a bin edge and above 86 LSB at METRIC_SHIFT 10, with 400 to
10,000 windows a point, and ran single windows through the model
(:doc:`metric_range`). Run 197 was ``.ci/run`` from a clean checkout of b6cfaee:
10 of 10 steps passed in 8.3 minutes. Runs 198 to 206 judged the fill
stage on layouts rebuilt on a replaced machine from the flow of release 1.7
(:doc:`fill`), and run 207, ``--only slack,power`` on ``golconda_abd``'s
rebuilt layout, gave release 1.7's +0.935 ns, +0.078 ns and 36.19 mW.
Run 208 passed the kit's main, extra and density rules on
``golconda_abd``'s filled GDS. Runs 209 and 210 were ``.ci/run`` from clean
checkouts of f73981c and 48d1764: 10 of 10 steps passed each time, in 9.3
and 8.6 minutes, with 42 check tests in run 210, the active fill's among
them, against 34 in run 209.

Runs 211 to 218 judged the tests of the window sum (:doc:`window_sum`): run
211 the unit tests on a copy of the RTL whose bin search takes the metric one
cycle late, run 212 ``.ci/run`` from a clean checkout of e14141d with the
unit tests as a CI step (11 of 11 steps passed in 17.4 minutes), runs 213,
215 and 216 sign-off's bench checks with the bench test ``window_sum`` on
the three design files, run 214 sign-off's bench on the copy, which failed
on ``window_sum``, and run 217 the bench on ``golconda_abd``'s final
netlist. Run 218 was ``.ci/run`` from a clean checkout of e9da37f: 11 of 11
steps passed in 18.5 minutes.
