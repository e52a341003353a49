s/\.enable    (beat_load)/.enable    (|read_pending)/
