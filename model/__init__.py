# Reference model of frascati-rxa
