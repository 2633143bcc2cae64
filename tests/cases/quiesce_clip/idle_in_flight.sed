# Drained reported with read beats still in flight
s/^      drained <= quiesce && !m_axi_arvalid && !address_sent && in_flight == '0;$/      drained <= quiesce \&\& !m_axi_arvalid \&\& !address_sent;/
