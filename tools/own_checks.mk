# simulator run of the project's own sign-off checks
# $(1) file list and $(2) top module, in four states from X and without cell timing
own_sim = $(SIM) sim -nospecify --threads 4 --seed 1 -f $(1) --top $(2)
