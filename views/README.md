# Bank views

`tic_bank/` holds the signed-off bank's abstract (`tic_bank.lef`) and its Liberty timing views at SS, TT and FF, each timed on the bank's extracted wires. They are generated files: `make -C flow bank-views` writes them from the bank's final database to `build/views`, and `make -C flow bank-views-update` copies them here. Edit nothing by hand.

The top is placed and routed against these files, so that it can start while the bank is built again. `make -C flow bank-views-check` compares a bank build's views with them byte for byte, and the release run stops the top's final stage until that check has passed. The files were last written from the bank built at commit 0e1458e (the flow of bank route 3, a16afac), and the same files came out of a second write at 2 threads instead of 8.
