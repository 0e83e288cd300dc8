// Reference model of the piestewan-nvmeof image, for Verilator testbenches
#ifndef REFMODEL_H
#define REFMODEL_H

#include "ref_cnp.h"
#include "ref_crc.h"
#include "ref_frame.h"
#include "ref_link.h"
#include "ref_pool.h"
#include "ref_responder.h"
#include "ref_secded.h"

#endif
