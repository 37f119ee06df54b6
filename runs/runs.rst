Runs
====

Slack is setup at SS and hold at FF, in ps, with total negative slack in ns.
Every figure rests on the SRAMs' typical-only views and is an estimate.

=====  ========  ===========  ==========  ========  ========  =========  ====  ================  =================
Run    Testers   Stage        Setup WNS   TNS       Hold WNS  Overflow   DRC   Area (um2, util)  Record
=====  ========  ===========  ==========  ========  ========  =========  ====  ================  =================
1      8         synthesis                                                     13,408            First synthesis
2      8         placement    -1654.3     -5678.7   -11.9     0                14,530 (54%)      First placement
3      4         synthesis                                                     12,558            First synthesis
4      4         placement    -316.5      -35.7     -13.5     0                13,723 (54%)      First placement
5      4         placement    -302.6      -27.9     -11.8     0                13,691 (54%)      First placement
=====  ========  ===========  ==========  ========  ========  =========  ====  ================  =================
