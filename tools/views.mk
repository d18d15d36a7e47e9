# command line of the layout tool for the hand-off views, pinned at four threads so that a rebuild
# on the same layout writes the same Liberty and SPEF
VIEWS_LAYOUT = laypnr -threads 4 -no_splash -exit
