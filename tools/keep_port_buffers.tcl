# Setup repair otherwise takes out an input's port buffer and hangs the
# port's logic on the pin, which sign-off's electrical check fails. The
# router stores the setting in the database, so the later stages keep it.
set_opt_config -keep_port_buffers 1
