release,commit,figures_from,run,level,verdict,note
1.0,5f6d264,474f6b8,closure_full,olkhon_rat,SIGNOFF OPEN,two items pending (M4 end-of-line markers at a log SRAM and clock slew on two trunk-hung registers); signoff --release FAIL on those two alone
1.1,70aad7b,84334b3,closure_second,olkhon_rat,SIGNOFF PASS,28 checks; signoff --release PASS with 29; stages up to detailed routing taken from closure_full by content hash; early timing models written from the same final database by commit dadfe0d (run views_early)
