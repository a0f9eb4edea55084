net2038
