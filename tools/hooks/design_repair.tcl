# sign-off has no noise check and times by tables without crosstalk, so nets into and over the lanes and SRAMs are
# repaired against the libraries' slew and load limits alone. The setting is kept in the database for the later stages.
set_signoff_parts -noise_cures 0
